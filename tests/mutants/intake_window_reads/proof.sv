// Window memory read only inside the window that the intake holds
module proof (
  input logic        any_rst_n,
  input logic        any_scan_en,
  input logic        any_beat_valid,
  input logic        any_beat_first,
  input logic [63:0] any_beat_data,
  input logic        any_report_ready,
  input logic        any_answer_valid,
  input logic [31:0] any_answer_data,
  input logic [16:0] any_threshold,
  input logic [2:0]  any_users,
  input logic        any_peak_valid,
  input logic [9:0]  any_peak_bin,
  input logic [3:0]  any_peak_fraction,
  input logic [16:0] any_peak_magnitude,
  input logic        any_chirp_valid,
  input logic [63:0] any_chirp_word,
  input logic [63:0] any_a_rdata,
  input logic [63:0] any_b_rdata
);

  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Change the inputs on the falling edge; hold reset through the first cycle
  logic        rst_n_input;
  logic        scan_en;
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic        report_ready;
  logic        answer_valid;
  logic [31:0] answer_data;
  logic [16:0] threshold;
  logic [2:0]  users;
  logic        peak_valid;
  logic [9:0]  peak_bin;
  logic [3:0]  peak_fraction;
  logic [16:0] peak_magnitude;
  logic        chirp_valid;
  logic [63:0] chirp_word;
  logic [63:0] a_rdata;
  logic [63:0] b_rdata;
  logic        rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    scan_en <= any_scan_en;
    beat_valid <= any_beat_valid;
    beat_first <= any_beat_first;
    beat_data <= any_beat_data;
    report_ready <= any_report_ready;
    answer_valid <= any_answer_valid;
    answer_data <= any_answer_data;
    threshold <= any_threshold;
    users <= any_users;
    peak_valid <= any_peak_valid;
    peak_bin <= any_peak_bin;
    peak_fraction <= any_peak_fraction;
    peak_magnitude <= any_peak_magnitude;
    chirp_valid <= any_chirp_valid;
    chirp_word <= any_chirp_word;
    a_rdata <= any_a_rdata;
    b_rdata <= any_b_rdata;
  end

  assign rst_n = rst_n_input & started;

  // Intake, sequencer and FFT as the lane connects them. The search's peak,
  // the dechirp's words and the memories' read data are free.
  logic        window_take;
  logic        window_read_done;
  logic        window_full;
  logic [63:0] descriptor;
  logic        fft_start;
  logic [1:0]  sf_code;
  logic        window_en;
  logic [8:0]  window_addr;

  lane_intake u_intake (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .window_take(window_take),
    .window_read_done(window_read_done),
    .win_ready(),
    .window_full(window_full),
    .descriptor(descriptor),
    .mem_en(),
    .mem_addr(),
    .mem_wdata()
  );

  lane_ctrl u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .window_full(window_full),
    .descriptor(descriptor),
    .report_ready(report_ready),
    .answer_valid(answer_valid),
    .answer_data(answer_data),
    .threshold(threshold),
    .users(users),
    .peak_valid(peak_valid),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .peak_magnitude(peak_magnitude),
    .window_take(window_take),
    .fft_start(fft_start),
    .sf_code(sf_code),
    .frequency(),
    .search_start(),
    .spectrum_memory(),
    .cancel_start(),
    .answer_matched(),
    .answer_tau(),
    .answer_nu(),
    .rpt_valid(),
    .rpt_data(),
    .sts_windows(),
    .sts_cycles(),
    .sts_trip(),
    .sts_busy(),
    .sts_done(),
    .sts_tag()
  );

  lane_fft u_fft (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(fft_start),
    .sf_code(sf_code),
    .chirp_valid(chirp_valid),
    .chirp_word(chirp_word),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .chirp_issue(),
    .chirp_high(),
    .window_en(window_en),
    .window_addr(window_addr),
    .window_read_done(window_read_done),
    .a_en(),
    .a_write(),
    .a_addr(),
    .a_wdata(),
    .b_en(),
    .b_write(),
    .b_addr(),
    .b_wdata(),
    .stream_valid(),
    .stream_last(),
    .stream_addr(),
    .stream_data()
  );

  logic reading;

  assign reading = 2'(u_intake.state) == 2'd3;

  // Read the window memory only while the intake is reading, at words of its window, and
  // take a window only when it is full
  logic [8:0] last_beat;

  assign last_beat = (9'd64 << descriptor[17:16]) - 9'd1;

  always @* begin
    if (started && window_en) begin
      assert (reading);
      assert (window_addr <= last_beat);
    end
    if (started && window_take) begin
      assert (window_full);
    end
  end

  // Strengthen the induction. The stage stays within the window's SF except
  // in the start cycle, in which the sequencer has already taken the new SF.
  // Stage 1 reads only while the intake is reading, and a start finds the
  // intake reading and stage 1 not. The sequencer's SF is the held window's
  // while the intake is reading, and stage 1 reads no group past the last.
  always @* begin
    if (started) begin
      assert (u_fft.stage >= 4'd1);
      if (3'(u_ctrl.state) != 3'd1) begin
        assert (u_fft.stage <= 4'd7 + 4'(sf_code));
      end
      if (u_fft.reading && u_fft.stage == 4'd1) begin
        assert (reading);
      end
      if (3'(u_ctrl.state) == 3'd1) begin
        assert (reading && !(u_fft.reading && u_fft.stage == 4'd1));
      end
      if (reading) begin
        assert (sf_code == descriptor[17:16]);
      end
      if (u_fft.reading && u_fft.stage == 4'd1) begin
        assert (u_fft.read_group <= u_fft.last_group);
      end
    end
  end

endmodule
