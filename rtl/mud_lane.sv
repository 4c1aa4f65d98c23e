// Demodulator lane
module mud_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        win_valid,
  input  logic        win_first,
  input  logic [63:0] win_data,
  output logic        win_ready,
  output logic        rpt_valid,
  output logic [55:0] rpt_data,
  input  logic        rpt_ready,
  input  logic        ans_valid,
  input  logic [31:0] ans_data,
  input  logic [16:0] cfg_threshold,
  input  logic [2:0]  cfg_users,
  output logic [15:0] sts_windows,
  output logic [15:0] sts_cycles,
  output logic [7:0]  sts_trip,
  output logic        sts_busy,
  output logic        sts_done,
  output logic        sts_tag
);

  logic lane_rst_n;

  // Scan chains are stitched by the flow
  logic [3:0] unused_scan_in;
  assign unused_scan_in = scan_in;
  assign scan_out = '0;

  mud_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_rst_n)
  );

  // Port input registers
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic        report_ready;
  logic        answer_valid;
  logic [31:0] answer_data;
  logic [16:0] threshold;
  logic [2:0]  users;

  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_data <= '0;
      report_ready <= 1'b0;
      answer_valid <= 1'b0;
      answer_data <= '0;
      threshold <= '0;
      users <= '0;
    end else begin
      beat_valid <= win_valid;
      beat_first <= win_first;
      beat_data <= win_data;
      report_ready <= rpt_ready;
      answer_valid <= ans_valid;
      answer_data <= ans_data;
      threshold <= cfg_threshold;
      users <= cfg_users;
    end
  end

  // Memory requests of the units
  logic        intake_window_en;
  logic [8:0]  intake_window_addr;
  logic [63:0] intake_window_wdata;
  logic        fft_window_en;
  logic [8:0]  fft_window_addr;
  logic        fft_a_en;
  logic        fft_a_write;
  logic [8:0]  fft_a_addr;
  logic [63:0] fft_a_wdata;
  logic        fft_b_en;
  logic        fft_b_write;
  logic [8:0]  fft_b_addr;
  logic [63:0] fft_b_wdata;
  logic        search_a_en;
  logic [8:0]  search_a_addr;
  logic        search_b_en;
  logic [8:0]  search_b_addr;
  logic        cancel_a_en;
  logic        cancel_a_write;
  logic [8:0]  cancel_a_addr;
  logic [63:0] cancel_a_wdata;
  logic        cancel_b_en;
  logic        cancel_b_write;
  logic [8:0]  cancel_b_addr;
  logic [63:0] cancel_b_wdata;

  // Memory port registers and read data
  logic        window_en;
  logic        window_write;
  logic [8:0]  window_addr;
  logic [63:0] window_wdata;
  logic [63:0] window_rdata;
  logic        a_en;
  logic        a_write;
  logic [8:0]  a_addr;
  logic [63:0] a_wdata;
  logic [63:0] a_rdata;
  logic        b_en;
  logic        b_write;
  logic [8:0]  b_addr;
  logic [63:0] b_wdata;
  logic [63:0] b_rdata;

  // Merge the requests; the units own each memory at different times and drive zeros when idle
  always_ff @(posedge clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      window_en <= 1'b0;
      window_write <= 1'b0;
      window_addr <= '0;
      window_wdata <= '0;
      a_en <= 1'b0;
      a_write <= 1'b0;
      a_addr <= '0;
      a_wdata <= '0;
      b_en <= 1'b0;
      b_write <= 1'b0;
      b_addr <= '0;
      b_wdata <= '0;
    end else begin
      window_en <= intake_window_en | fft_window_en;
      window_write <= intake_window_en;
      window_addr <= intake_window_addr | fft_window_addr;
      window_wdata <= intake_window_wdata;
      a_en <= fft_a_en | search_a_en | cancel_a_en;
      a_write <= fft_a_write | cancel_a_write;
      a_addr <= fft_a_addr | search_a_addr | cancel_a_addr;
      a_wdata <= fft_a_wdata | cancel_a_wdata;
      b_en <= fft_b_en | search_b_en | cancel_b_en;
      b_write <= fft_b_write | cancel_b_write;
      b_addr <= fft_b_addr | search_b_addr | cancel_b_addr;
      b_wdata <= fft_b_wdata | cancel_b_wdata;
    end
  end

  mud_sram_512x64 u_window_memory (
    .clk(clk),
    .rst_n(lane_rst_n),
    .enable(window_en),
    .write(window_write),
    .addr(window_addr),
    .wdata(window_wdata),
    .rdata(window_rdata)
  );

  mud_sram_512x64 u_spectrum_a (
    .clk(clk),
    .rst_n(lane_rst_n),
    .enable(a_en),
    .write(a_write),
    .addr(a_addr),
    .wdata(a_wdata),
    .rdata(a_rdata)
  );

  mud_sram_512x64 u_spectrum_b (
    .clk(clk),
    .rst_n(lane_rst_n),
    .enable(b_en),
    .write(b_write),
    .addr(b_addr),
    .wdata(b_wdata),
    .rdata(b_rdata)
  );

  // Units
  logic        window_full;
  logic [63:0] descriptor;
  logic        window_take;
  logic        window_read_done;
  logic [1:0]  sf_code;
  logic [19:0] frequency;
  logic        fft_start;
  logic        chirp_issue;
  logic        chirp_high;
  logic        chirp_valid;
  logic [63:0] chirp_word;
  logic        fft_stream_valid;
  logic        fft_stream_last;
  logic [8:0]  fft_stream_addr;
  logic [63:0] fft_stream_data;
  logic        cancel_stream_valid;
  logic        cancel_stream_last;
  logic [8:0]  cancel_stream_addr;
  logic [63:0] cancel_stream_data;
  logic        search_start;
  logic        spectrum_memory;
  logic        peak_valid;
  logic [9:0]  peak_bin;
  logic [3:0]  peak_fraction;
  logic [16:0] peak_magnitude;
  logic        cancel_start;
  logic        answer_matched;
  logic [11:0] answer_tau;
  logic [11:0] answer_nu;

  lane_intake u_intake (
    .clk(clk),
    .rst_n(lane_rst_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .window_take(window_take),
    .window_read_done(window_read_done),
    .win_ready(win_ready),
    .window_full(window_full),
    .descriptor(descriptor),
    .mem_en(intake_window_en),
    .mem_addr(intake_window_addr),
    .mem_wdata(intake_window_wdata)
  );

  lane_dechirp u_dechirp (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .start(fft_start),
    .sf_code(sf_code),
    .frequency(frequency),
    .issue(chirp_issue),
    .issue_high(chirp_high),
    .window_rdata(window_rdata),
    .word_valid(chirp_valid),
    .word(chirp_word)
  );

  lane_fft u_fft (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .start(fft_start),
    .sf_code(sf_code),
    .chirp_valid(chirp_valid),
    .chirp_word(chirp_word),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .chirp_issue(chirp_issue),
    .chirp_high(chirp_high),
    .window_en(fft_window_en),
    .window_addr(fft_window_addr),
    .window_read_done(window_read_done),
    .a_en(fft_a_en),
    .a_write(fft_a_write),
    .a_addr(fft_a_addr),
    .a_wdata(fft_a_wdata),
    .b_en(fft_b_en),
    .b_write(fft_b_write),
    .b_addr(fft_b_addr),
    .b_wdata(fft_b_wdata),
    .stream_valid(fft_stream_valid),
    .stream_last(fft_stream_last),
    .stream_addr(fft_stream_addr),
    .stream_data(fft_stream_data)
  );

  lane_search u_search (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .start(search_start),
    .sf_code(sf_code),
    .memory(spectrum_memory),
    .stream_valid(fft_stream_valid | cancel_stream_valid),
    .stream_last(fft_stream_last | cancel_stream_last),
    .stream_addr(fft_stream_addr | cancel_stream_addr),
    .stream_data(fft_stream_data | cancel_stream_data),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .a_en(search_a_en),
    .a_addr(search_a_addr),
    .b_en(search_b_en),
    .b_addr(search_b_addr),
    .peak_valid(peak_valid),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .peak_magnitude(peak_magnitude)
  );

  lane_cancel u_cancel (
    .clk(clk),
    .rst_n(lane_rst_n),
    .scan_en(scan_en),
    .start(cancel_start),
    .sf_code(sf_code),
    .source(spectrum_memory),
    .matched(answer_matched),
    .tau(answer_tau),
    .nu(answer_nu),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .a_rdata(a_rdata),
    .b_rdata(b_rdata),
    .a_en(cancel_a_en),
    .a_write(cancel_a_write),
    .a_addr(cancel_a_addr),
    .a_wdata(cancel_a_wdata),
    .b_en(cancel_b_en),
    .b_write(cancel_b_write),
    .b_addr(cancel_b_addr),
    .b_wdata(cancel_b_wdata),
    .stream_valid(cancel_stream_valid),
    .stream_last(cancel_stream_last),
    .stream_addr(cancel_stream_addr),
    .stream_data(cancel_stream_data)
  );

  lane_ctrl u_ctrl (
    .clk(clk),
    .rst_n(lane_rst_n),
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
    .frequency(frequency),
    .search_start(search_start),
    .spectrum_memory(spectrum_memory),
    .cancel_start(cancel_start),
    .answer_matched(answer_matched),
    .answer_tau(answer_tau),
    .answer_nu(answer_nu),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .sts_windows(sts_windows),
    .sts_cycles(sts_cycles),
    .sts_trip(sts_trip),
    .sts_busy(sts_busy),
    .sts_done(sts_done),
    .sts_tag(sts_tag)
  );

endmodule
