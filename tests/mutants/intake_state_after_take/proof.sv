// Window intake and lane sequencer against the intake's mutant
module proof (
  input logic        clk,
  input logic        rst_n,
  input logic        beat_valid,
  input logic        beat_first,
  input logic [63:0] beat_data,
  input logic        window_read_done,
  input logic        report_ready,
  input logic        answer_valid,
  input logic [31:0] answer_data,
  input logic [16:0] threshold,
  input logic [2:0]  users,
  input logic        peak_valid,
  input logic [9:0]  peak_bin,
  input logic [3:0]  peak_fraction,
  input logic [16:0] peak_magnitude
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

  // Outputs of the pair. window_full reaches only the sequencer, so it is
  // compared through the sequencer's outputs.
  typedef struct packed {
    logic        win_ready;
    logic [63:0] descriptor;
    logic        mem_en;
    logic [8:0]  mem_addr;
    logic [63:0] mem_wdata;
    logic        window_take;
    logic        fft_start;
    logic [1:0]  sf_code;
    logic [19:0] frequency;
    logic        search_start;
    logic        spectrum_memory;
    logic        cancel_start;
    logic        answer_matched;
    logic [11:0] answer_tau;
    logic [11:0] answer_nu;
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
  logic     reference_full;
  logic     mutant_full;

  lane_intake reference_intake (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .window_take(reference_out.window_take),
    .window_read_done(window_read_done),
    .win_ready(reference_out.win_ready),
    .window_full(reference_full),
    .descriptor(reference_out.descriptor),
    .mem_en(reference_out.mem_en),
    .mem_addr(reference_out.mem_addr),
    .mem_wdata(reference_out.mem_wdata)
  );

  lane_ctrl reference_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .window_full(reference_full),
    .descriptor(reference_out.descriptor),
    .report_ready(report_ready),
    .answer_valid(answer_valid),
    .answer_data(answer_data),
    .threshold(threshold),
    .users(users),
    .peak_valid(peak_valid),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .peak_magnitude(peak_magnitude),
    .window_take(reference_out.window_take),
    .fft_start(reference_out.fft_start),
    .sf_code(reference_out.sf_code),
    .frequency(reference_out.frequency),
    .search_start(reference_out.search_start),
    .spectrum_memory(reference_out.spectrum_memory),
    .cancel_start(reference_out.cancel_start),
    .answer_matched(reference_out.answer_matched),
    .answer_tau(reference_out.answer_tau),
    .answer_nu(reference_out.answer_nu),
    .rpt_valid(reference_out.rpt_valid),
    .rpt_data(reference_out.rpt_data),
    .sts_windows(reference_out.sts_windows),
    .sts_cycles(reference_out.sts_cycles),
    .sts_trip(reference_out.sts_trip),
    .sts_busy(reference_out.sts_busy),
    .sts_done(reference_out.sts_done),
    .sts_tag(reference_out.sts_tag)
  );

  lane_intake_mutant mutant_intake (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .window_take(mutant_out.window_take),
    .window_read_done(window_read_done),
    .win_ready(mutant_out.win_ready),
    .window_full(mutant_full),
    .descriptor(mutant_out.descriptor),
    .mem_en(mutant_out.mem_en),
    .mem_addr(mutant_out.mem_addr),
    .mem_wdata(mutant_out.mem_wdata)
  );

  lane_ctrl_mutant mutant_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .window_full(mutant_full),
    .descriptor(mutant_out.descriptor),
    .report_ready(report_ready),
    .answer_valid(answer_valid),
    .answer_data(answer_data),
    .threshold(threshold),
    .users(users),
    .peak_valid(peak_valid),
    .peak_bin(peak_bin),
    .peak_fraction(peak_fraction),
    .peak_magnitude(peak_magnitude),
    .window_take(mutant_out.window_take),
    .fft_start(mutant_out.fft_start),
    .sf_code(mutant_out.sf_code),
    .frequency(mutant_out.frequency),
    .search_start(mutant_out.search_start),
    .spectrum_memory(mutant_out.spectrum_memory),
    .cancel_start(mutant_out.cancel_start),
    .answer_matched(mutant_out.answer_matched),
    .answer_tau(mutant_out.answer_tau),
    .answer_nu(mutant_out.answer_nu),
    .rpt_valid(mutant_out.rpt_valid),
    .rpt_data(mutant_out.rpt_data),
    .sts_windows(mutant_out.sts_windows),
    .sts_cycles(mutant_out.sts_cycles),
    .sts_trip(mutant_out.sts_trip),
    .sts_busy(mutant_out.sts_busy),
    .sts_done(mutant_out.sts_done),
    .sts_tag(mutant_out.sts_tag)
  );

  // The FFT ends its read of the window memory only while the intake is
  // reading, which intake_read_done proves. The sequencer stays out of IDLE
  // while the intake is reading, which the lane unit test checks in every
  // cycle (tests/lane/lane_internal_checks.sv).
  always @* begin
    if (!first) begin
      if (window_read_done) begin
        assume (2'(reference_intake.state) == 2'd3);
      end
      if (2'(reference_intake.state) == 2'd3) begin
        assume (3'(reference_ctrl.state) != 3'd0);
      end
    end
  end

  // Compare every output after the first step
  always @* begin
    if (!first) begin
      assert (reference_out == mutant_out);
    end
  end

endmodule
