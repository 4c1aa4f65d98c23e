// Lane with spectrum B enabled in every cycle
module proof (
  input logic        clk,
  input logic        rst_n,
  input logic        test_mode,
  input logic        scan_en,
  input logic [3:0]  scan_in,
  input logic        win_valid,
  input logic        win_first,
  input logic [63:0] win_data,
  input logic        rpt_ready,
  input logic        ans_valid,
  input logic [31:0] ans_data,
  input logic [16:0] cfg_threshold,
  input logic [2:0]  cfg_users
);

  // Hold reset in the first step
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always @* begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Both lanes on the same ports
  typedef struct packed {
    logic [3:0]  scan_out;
    logic        win_ready;
    logic        rpt_valid;
    logic [55:0] rpt_data;
    logic [15:0] sts_windows;
    logic [15:0] sts_cycles;
    logic [7:0]  sts_trip;
    logic        sts_busy;
    logic        sts_done;
    logic        sts_tag;
  } outputs_t;

  outputs_t reference_out;
  outputs_t mutant_out;

  mud_lane reference (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(reference_out.scan_out),
    .win_valid(win_valid),
    .win_first(win_first),
    .win_data(win_data),
    .win_ready(reference_out.win_ready),
    .rpt_valid(reference_out.rpt_valid),
    .rpt_data(reference_out.rpt_data),
    .rpt_ready(rpt_ready),
    .ans_valid(ans_valid),
    .ans_data(ans_data),
    .cfg_threshold(cfg_threshold),
    .cfg_users(cfg_users),
    .sts_windows(reference_out.sts_windows),
    .sts_cycles(reference_out.sts_cycles),
    .sts_trip(reference_out.sts_trip),
    .sts_busy(reference_out.sts_busy),
    .sts_done(reference_out.sts_done),
    .sts_tag(reference_out.sts_tag)
  );

  mud_lane_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(mutant_out.scan_out),
    .win_valid(win_valid),
    .win_first(win_first),
    .win_data(win_data),
    .win_ready(mutant_out.win_ready),
    .rpt_valid(mutant_out.rpt_valid),
    .rpt_data(mutant_out.rpt_data),
    .rpt_ready(rpt_ready),
    .ans_valid(ans_valid),
    .ans_data(ans_data),
    .cfg_threshold(cfg_threshold),
    .cfg_users(cfg_users),
    .sts_windows(mutant_out.sts_windows),
    .sts_cycles(mutant_out.sts_cycles),
    .sts_trip(mutant_out.sts_trip),
    .sts_busy(mutant_out.sts_busy),
    .sts_done(mutant_out.sts_done),
    .sts_tag(mutant_out.sts_tag)
  );

  `define SAME(name) (mutant.name == reference.name)

  // Compare every lane output after the first step
  always @* begin
    if (!first) begin
      assert (mutant_out == reference_out);
    end
  end

  // Inputs of each unit, equal in both lanes. The readers of spectrum B need its read data
  // equal only three cycles after their own reads of B.
  logic intake_inputs;
  logic dechirp_inputs;
  logic fft_inputs;
  logic search_inputs;
  logic cancel_inputs;
  logic ctrl_inputs;
  logic shared_inputs;
  logic b_rdata_same;

  assign shared_inputs = `SAME(lane_rst_n) && `SAME(sf_code) && `SAME(a_rdata);
  assign b_rdata_same = `SAME(b_rdata);

  assign intake_inputs = `SAME(lane_rst_n) && `SAME(beat_valid) && `SAME(beat_first) && `SAME(beat_data) &&
                         `SAME(window_take) && `SAME(window_read_done);
  assign dechirp_inputs = `SAME(lane_rst_n) && `SAME(fft_start) && `SAME(sf_code) && `SAME(frequency) &&
                          `SAME(chirp_issue) && `SAME(chirp_high) && `SAME(window_rdata);
  assign ctrl_inputs = `SAME(lane_rst_n) && `SAME(window_full) && `SAME(descriptor) && `SAME(report_ready) &&
                       `SAME(answer_valid) && `SAME(answer_data) && `SAME(threshold) && `SAME(users) &&
                       `SAME(peak_valid) && `SAME(peak_bin) && `SAME(peak_fraction) && `SAME(peak_magnitude);

  // Keep each reader's own reads of B for three cycles, as its lemma does
  logic [2:0] fft_b_reads;
  logic [2:0] search_b_reads;
  logic [2:0] cancel_b_reads;

  always_ff @(posedge clk or negedge reference.lane_rst_n) begin
    if (!reference.lane_rst_n) begin
      fft_b_reads <= '0;
      search_b_reads <= '0;
      cancel_b_reads <= '0;
    end else begin
      fft_b_reads <= {fft_b_reads[1:0], reference.fft_b_en & ~reference.fft_b_write};
      search_b_reads <= {search_b_reads[1:0], reference.search_b_en};
      cancel_b_reads <= {cancel_b_reads[1:0], reference.cancel_b_en & ~reference.cancel_b_write};
    end
  end

  assign fft_inputs = shared_inputs && `SAME(fft_start) && `SAME(chirp_valid) && `SAME(chirp_word) &&
                      (!fft_b_reads[2] || b_rdata_same);
  assign search_inputs = shared_inputs && `SAME(search_start) && `SAME(spectrum_memory) &&
                         `SAME(fft_stream_valid) && `SAME(fft_stream_last) && `SAME(fft_stream_addr) &&
                         `SAME(fft_stream_data) && `SAME(cancel_stream_valid) && `SAME(cancel_stream_last) &&
                         `SAME(cancel_stream_addr) && `SAME(cancel_stream_data) &&
                         (!search_b_reads[2] || b_rdata_same);
  assign cancel_inputs = shared_inputs && `SAME(cancel_start) && `SAME(spectrum_memory) && `SAME(answer_matched) &&
                         `SAME(answer_tau) && `SAME(answer_nu) && `SAME(peak_bin) && `SAME(peak_fraction) &&
                         (!cancel_b_reads[2] || b_rdata_same);

  // Record whether each unit's inputs have been equal in every step since the first; the
  // units reset every register while lane_rst_n is low, so the first step does not count
  logic intake_history;
  logic dechirp_history;
  logic fft_history;
  logic search_history;
  logic cancel_history;
  logic ctrl_history;

  always_ff @(posedge clk) begin
    if (first) begin
      intake_history <= 1'b1;
      dechirp_history <= 1'b1;
      fft_history <= 1'b1;
      search_history <= 1'b1;
      cancel_history <= 1'b1;
      ctrl_history <= 1'b1;
    end else begin
      intake_history <= intake_history && intake_inputs;
      dechirp_history <= dechirp_history && dechirp_inputs;
      fft_history <= fft_history && fft_inputs;
      search_history <= search_history && search_inputs;
      cancel_history <= cancel_history && cancel_inputs;
      ctrl_history <= ctrl_history && ctrl_inputs;
    end
  end

  // Give each unit its contract. With its inputs equal in every earlier step, its state is
  // equal, so an output is equal once the inputs that reach it within the step are equal.
  always @* begin
    if (!first) begin
      if (intake_history) begin
        assume (`SAME(win_ready) && `SAME(window_full) && `SAME(descriptor));
        if (`SAME(beat_valid) && `SAME(beat_first) && `SAME(beat_data)) begin
          assume (`SAME(intake_window_en) && `SAME(intake_window_addr) && `SAME(intake_window_wdata));
        end
      end
      if (dechirp_history) begin
        assume (`SAME(chirp_valid) && `SAME(chirp_word));
      end
      if (fft_history) begin
        assume (`SAME(chirp_issue) && `SAME(chirp_high) && `SAME(fft_window_en) && `SAME(fft_a_en) &&
                `SAME(fft_a_write) && `SAME(fft_b_en) && `SAME(fft_b_write));
        if (`SAME(sf_code)) begin
          assume (`SAME(fft_window_addr) && `SAME(window_read_done) && `SAME(fft_a_addr) && `SAME(fft_a_wdata) &&
                  `SAME(fft_b_addr) && `SAME(fft_b_wdata) && `SAME(fft_stream_valid) &&
                  `SAME(fft_stream_last) && `SAME(fft_stream_addr) && `SAME(fft_stream_data));
        end
      end
      if (search_history) begin
        assume (`SAME(peak_valid) && `SAME(peak_bin) && `SAME(peak_fraction) && `SAME(peak_magnitude));
        if (`SAME(spectrum_memory) && `SAME(sf_code)) begin
          assume (`SAME(search_a_en) && `SAME(search_a_addr) && `SAME(search_b_en) && `SAME(search_b_addr));
        end
      end
      if (cancel_history) begin
        assume (`SAME(cancel_a_en) && `SAME(cancel_a_write) && `SAME(cancel_a_wdata) && `SAME(cancel_b_en) &&
                `SAME(cancel_b_write) && `SAME(cancel_b_wdata) && `SAME(cancel_stream_valid) &&
                `SAME(cancel_stream_addr) && `SAME(cancel_stream_data));
        if (`SAME(sf_code)) begin
          assume (`SAME(cancel_a_addr) && `SAME(cancel_b_addr) && `SAME(cancel_stream_last));
        end
      end
      if (ctrl_history) begin
        assume (`SAME(fft_start) && `SAME(sf_code) && `SAME(frequency) && `SAME(spectrum_memory) &&
                `SAME(rpt_valid) && `SAME(rpt_data) && `SAME(sts_windows) && `SAME(sts_cycles) &&
                `SAME(sts_trip) && `SAME(sts_busy) && `SAME(sts_done) && `SAME(sts_tag));
        if (`SAME(window_full)) begin
          assume (`SAME(window_take));
        end
        if (`SAME(answer_valid) && `SAME(users)) begin
          assume (`SAME(search_start) && `SAME(cancel_start));
        end
        if (`SAME(answer_data)) begin
          assume (`SAME(answer_matched) && `SAME(answer_tau) && `SAME(answer_nu));
        end
      end
    end
  end

  // Prove every contract's inputs equal in every step after the first
  always @* begin
    if (!first) begin
      assert (intake_inputs);
      assert (dechirp_inputs);
      assert (fft_inputs);
      assert (search_inputs);
      assert (cancel_inputs);
      assert (ctrl_inputs);
    end
  end

  // Write spectrum B only with the unit's own enable, as fft_b_unread and cancel_b_unread
  // prove, and never write it in a cycle in which a unit reads it, as the lane checks
  logic b_read_request;
  logic b_write_request;

  assign b_read_request = (reference.fft_b_en & ~reference.fft_b_write) | reference.search_b_en |
                          (reference.cancel_b_en & ~reference.cancel_b_write);
  assign b_write_request = reference.fft_b_write | reference.cancel_b_write;

  always @* begin
    if (!first) begin
      if (reference.fft_b_write) begin
        assume (reference.fft_b_en);
      end
      if (reference.cancel_b_write) begin
        assume (reference.cancel_b_en);
      end
      if (reference.lane_rst_n) begin
        assume (!(b_read_request && b_write_request));
      end
    end
  end

  // Memories. Both lanes start with the same contents. The window memory and spectrum A get
  // the same requests in every step, so they read back the same words.
  logic window_pins;
  logic a_pins;
  logic b_writes;
  logic b_reference_read;
  logic b_mutant_read;
  logic b_same_read;

  assign window_pins = `SAME(window_en) && `SAME(window_write) && `SAME(window_addr) && `SAME(window_wdata);
  assign a_pins = `SAME(a_en) && `SAME(a_write) && `SAME(a_addr) && `SAME(a_wdata);
  assign b_writes = (reference.b_en & reference.b_write) == (mutant.b_en & mutant.b_write) &&
                    (!(reference.b_en & reference.b_write) || (`SAME(b_addr) && `SAME(b_wdata)));
  assign b_reference_read = reference.b_en & ~reference.b_write;
  assign b_mutant_read = mutant.b_en & ~mutant.b_write;

  always @* begin
    assert (window_pins);
    assert (a_pins);
    assert (b_writes);
    if (b_reference_read) begin
      assert (b_mutant_read && `SAME(b_addr));
    end
  end

  logic window_history = 1'b1;
  logic a_history = 1'b1;
  logic b_history = 1'b1;
  logic b_read_before = 1'b0;

  always_ff @(posedge clk) begin
    window_history <= window_history && window_pins;
    a_history <= a_history && a_pins;
    b_history <= b_history && b_writes;
    b_read_before <= b_reference_read && b_mutant_read && `SAME(b_addr);
  end

  // Spectrum B holds the same words while its writes have been equal, so a read of one word
  // in both lanes at the last edge gives the same data
  always @* begin
    if (window_history) begin
      assume (`SAME(u_window_memory.macro_dout));
    end
    if (a_history) begin
      assume (`SAME(u_spectrum_a.macro_dout));
    end
    if (b_history && b_read_before) begin
      assume (`SAME(u_spectrum_b.macro_dout));
    end
  end

endmodule
