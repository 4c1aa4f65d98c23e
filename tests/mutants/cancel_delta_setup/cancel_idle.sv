// Lane starts a cancellation pass only once the last one has ended
module cancel_idle (
  (* gclk *) input logic global_clock,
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

  // Clock at half the solver's step, for the clock gates' latches
  logic clk = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  // Hold reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  logic [3:0]   scan_out;
  logic         win_ready;
  logic         rpt_valid;
  logic [55:0]  rpt_data;
  logic [15:0]  sts_windows;
  logic [15:0]  sts_cycles;
  logic [7:0]   sts_trip;
  logic         sts_busy;
  logic         sts_done;
  logic         sts_tag;

  mud_lane lane (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .win_valid(win_valid),
    .win_first(win_first),
    .win_data(win_data),
    .win_ready(win_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .ans_valid(ans_valid),
    .ans_data(ans_data),
    .cfg_threshold(cfg_threshold),
    .cfg_users(cfg_users),
    .sts_windows(sts_windows),
    .sts_cycles(sts_cycles),
    .sts_trip(sts_trip),
    .sts_busy(sts_busy),
    .sts_done(sts_done),
    .sts_tag(sts_tag)
  );

  // Track the passes of the cancellation unit, as the unit's harness does
  logic pass_open;

  always_ff @(posedge clk or negedge lane.lane_rst_n) begin
    if (!lane.lane_rst_n) begin
      pass_open <= 1'b0;
    end else if (lane.u_cancel.start) begin
      pass_open <= 1'b1;
    end else if (lane.u_cancel.stream_last) begin
      pass_open <= 1'b0;
    end
  end

  always_comb begin
    if (started && lane.u_cancel.start) begin
      assert (!pass_open);
    end
  end

endmodule

// Lane SRAM abstraction: the contents are not modelled, and a read returns
// a free word
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] read_word;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN && A_REN) begin
      A_DOUT <= A_DIN;
    end else if (A_MEN && A_REN) begin
      A_DOUT <= read_word;
    end
  end

endmodule
