// Lane sequencer, status tag loaded outside DONE
module proof (
  input logic        any_rst_n,
  input logic        any_window_full,
  input logic [63:0] any_descriptor,
  input logic        any_report_ready,
  input logic        any_answer_valid,
  input logic [31:0] any_answer_data,
  input logic [16:0] any_threshold,
  input logic [2:0]  any_users,
  input logic        any_peak_valid,
  input logic [9:0]  any_peak_bin,
  input logic [3:0]  any_peak_fraction,
  input logic [16:0] any_peak_magnitude
);

  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Change the inputs on the falling edge; hold reset through the first cycle
  logic        rst_n_input;
  logic        window_full;
  logic [63:0] descriptor;
  logic        report_ready;
  logic        answer_valid;
  logic [31:0] answer_data;
  logic [16:0] threshold;
  logic [2:0]  users;
  logic        peak_valid;
  logic [9:0]  peak_bin;
  logic [3:0]  peak_fraction;
  logic [16:0] peak_magnitude;
  logic        rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    window_full <= any_window_full;
    descriptor <= any_descriptor;
    report_ready <= any_report_ready;
    answer_valid <= any_answer_valid;
    answer_data <= any_answer_data;
    threshold <= any_threshold;
    users <= any_users;
    peak_valid <= any_peak_valid;
    peak_bin <= any_peak_bin;
    peak_fraction <= any_peak_fraction;
    peak_magnitude <= any_peak_magnitude;
  end

  assign rst_n = rst_n_input & started;

  // Outputs of the sequencer
  typedef struct packed {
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

  lane_ctrl reference (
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

  lane_ctrl_mutant mutant (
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

  // Compare every output but the tag in every step after the first reset
  outputs_t reference_untagged;
  outputs_t mutant_untagged;

  always @* begin
    reference_untagged = reference_out;
    mutant_untagged = mutant_out;
    reference_untagged.sts_tag = 1'b0;
    mutant_untagged.sts_tag = 1'b0;
  end

  always @* begin
    if (started) begin
      assert (mutant_untagged == reference_untagged);
    end
  end

  // Compare the tag while the done pulse is high. The top reads sts_tag only together
  // with sts_done, as matcher_done_tag proves, so a tag that differs elsewhere is unseen.
  always @* begin
    if (started && reference_out.sts_done) begin
      assert (mutant_out.sts_tag == reference_out.sts_tag);
    end
  end

endmodule
