// Sequencer starts the FFT from a register, after a cycle with start low
module start_pulse (
  input logic        rst_n,
  input logic        window_full,
  input logic [63:0] descriptor,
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

  // Clock toggling in every solver step; inputs may change in every step
  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Hold reset in the first cycle
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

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

  // Check fft_start against the cycle before
  logic start_allowed = 1'b0;

  always_ff @(posedge clk) begin
    start_allowed <= rst_n && !fft_start;
  end

  always_comb begin
    if (started && fft_start) begin
      assert (start_allowed);
    end
  end

  // Check that fft_start changes only at a rising clock edge or by reset
  logic previous_clk;
  logic previous_rst_n;
  logic previous_start;

  step_history u_history (
    .clk(clk),
    .rst_n(rst_n),
    .value(fft_start),
    .previous_clk(previous_clk),
    .previous_rst_n(previous_rst_n),
    .previous_value(previous_start)
  );

  always_comb begin
    if (started && rst_n && previous_rst_n && !(clk && !previous_clk)) begin
      assert (fft_start == previous_start);
    end
  end

endmodule
