// Matcher takes the dispatch slot only with dispatch_valid
module matcher_slot
  import mud_pkg::*;
(
  (* gclk *) input logic        global_clock,
  input logic                   rst_n,
  input logic [LANES-1:0]       report_valid,
  input logic [LANES*39-1:0]    reports,
  input logic                   us_req,
  input logic [5:0]             us_user,
  input logic                   fifo_full,
  input logic [7:0]             tolerance,
  input logic                   dispatch_valid,
  input logic [2:0]             dispatch_slot,
  input logic [LANES-1:0]       lane_done,
  input logic [LANES-1:0]       lane_done_tag,
  input logic [5:0]             update_user,
  input logic                   update_residue_valid,
  input logic [7:0]             update_residue,
  input logic                   update_take,
  input logic                   update_clear,
  input logic                   update_config_valid,
  input logic                   update_active,
  input logic [2:0]             update_channel
);

  // Clock at half the solver's step, for the clock gates' latches
  logic clk = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  logic [38:0] report_data [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign report_data[lane] = reports[39*lane +: 39];
  end

  logic        us_grant;
  logic        lookup_valid;
  logic [5:0]  lookup_user;
  logic        request_report;
  logic [1:0]  request_lane;
  logic        request_waited;
  logic [15:0] request_seq;
  logic [1:0]  request_sf;
  logic        request_half;
  logic [1:0]  request_rank;
  logic [9:0]  request_bin;
  logic [3:0]  request_frac;
  logic [7:0]  request_residue;
  logic        s3_valid;
  logic [5:0]  s3_user;
  logic        s3_matched;
  logic [7:0]  s3_residue;
  logic        s3_seen;
  logic        s3_active;
  logic [2:0]  s3_channel;

  mud_matcher u_matcher (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .report_valid(report_valid),
    .report_data(report_data),
    .us_req(us_req),
    .us_user(us_user),
    .us_grant(us_grant),
    .fifo_full(fifo_full),
    .tolerance(tolerance),
    .dispatch_valid(dispatch_valid),
    .dispatch_slot(dispatch_slot),
    .lane_done(lane_done),
    .lane_done_tag(lane_done_tag),
    .update_user(update_user),
    .update_residue_valid(update_residue_valid),
    .update_residue(update_residue),
    .update_take(update_take),
    .update_clear(update_clear),
    .update_config_valid(update_config_valid),
    .update_active(update_active),
    .update_channel(update_channel),
    .lookup_valid(lookup_valid),
    .lookup_user(lookup_user),
    .request_report(request_report),
    .request_lane(request_lane),
    .request_waited(request_waited),
    .request_seq(request_seq),
    .request_sf(request_sf),
    .request_half(request_half),
    .request_rank(request_rank),
    .request_bin(request_bin),
    .request_frac(request_frac),
    .request_residue(request_residue),
    .s3_valid(s3_valid),
    .s3_user(s3_user),
    .s3_matched(s3_matched),
    .s3_residue(s3_residue),
    .s3_seen(s3_seen),
    .s3_active(s3_active),
    .s3_channel(s3_channel)
  );

  // Check the slot decode, the only reader of dispatch_slot
  always_comb begin
    assert (u_matcher.enter == (dispatch_valid ? 8'(8'd1 << dispatch_slot) : 8'd0));
  end

endmodule
