// Intake and sequencer copies on the same inputs
module proof (
  input logic        clk,
  input logic        rst_n,
  input logic        beat_valid,
  input logic        beat_first,
  input logic [63:0] beat_data,
  input logic        window_take,
  input logic        window_read_done,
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

  // Intake outputs
  typedef struct packed {
    logic        win_ready;
    logic        window_full;
    logic [63:0] descriptor;
    logic        mem_en;
    logic [8:0]  mem_addr;
    logic [63:0] mem_wdata;
  } intake_outputs_t;

  intake_outputs_t intake_first;
  intake_outputs_t intake_second;

  lane_intake u_intake_first (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .window_take(window_take),
    .window_read_done(window_read_done),
    .win_ready(intake_first.win_ready),
    .window_full(intake_first.window_full),
    .descriptor(intake_first.descriptor),
    .mem_en(intake_first.mem_en),
    .mem_addr(intake_first.mem_addr),
    .mem_wdata(intake_first.mem_wdata)
  );

  lane_intake u_intake_second (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .window_take(window_take),
    .window_read_done(window_read_done),
    .win_ready(intake_second.win_ready),
    .window_full(intake_second.window_full),
    .descriptor(intake_second.descriptor),
    .mem_en(intake_second.mem_en),
    .mem_addr(intake_second.mem_addr),
    .mem_wdata(intake_second.mem_wdata)
  );

  // Sequencer outputs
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
  } ctrl_outputs_t;

  ctrl_outputs_t ctrl_first;
  ctrl_outputs_t ctrl_second;

  lane_ctrl u_ctrl_first (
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
    .window_take(ctrl_first.window_take),
    .fft_start(ctrl_first.fft_start),
    .sf_code(ctrl_first.sf_code),
    .frequency(ctrl_first.frequency),
    .search_start(ctrl_first.search_start),
    .spectrum_memory(ctrl_first.spectrum_memory),
    .cancel_start(ctrl_first.cancel_start),
    .answer_matched(ctrl_first.answer_matched),
    .answer_tau(ctrl_first.answer_tau),
    .answer_nu(ctrl_first.answer_nu),
    .rpt_valid(ctrl_first.rpt_valid),
    .rpt_data(ctrl_first.rpt_data),
    .sts_windows(ctrl_first.sts_windows),
    .sts_cycles(ctrl_first.sts_cycles),
    .sts_trip(ctrl_first.sts_trip),
    .sts_busy(ctrl_first.sts_busy),
    .sts_done(ctrl_first.sts_done),
    .sts_tag(ctrl_first.sts_tag)
  );

  lane_ctrl u_ctrl_second (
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
    .window_take(ctrl_second.window_take),
    .fft_start(ctrl_second.fft_start),
    .sf_code(ctrl_second.sf_code),
    .frequency(ctrl_second.frequency),
    .search_start(ctrl_second.search_start),
    .spectrum_memory(ctrl_second.spectrum_memory),
    .cancel_start(ctrl_second.cancel_start),
    .answer_matched(ctrl_second.answer_matched),
    .answer_tau(ctrl_second.answer_tau),
    .answer_nu(ctrl_second.answer_nu),
    .rpt_valid(ctrl_second.rpt_valid),
    .rpt_data(ctrl_second.rpt_data),
    .sts_windows(ctrl_second.sts_windows),
    .sts_cycles(ctrl_second.sts_cycles),
    .sts_trip(ctrl_second.sts_trip),
    .sts_busy(ctrl_second.sts_busy),
    .sts_done(ctrl_second.sts_done),
    .sts_tag(ctrl_second.sts_tag)
  );

  // Compare every output in every step after the first
  always @* begin
    if (!first) begin
      assert (intake_second == intake_first);
      assert (ctrl_second == ctrl_first);
    end
  end

endmodule
