// Report relay of lane 1 against its mutant
module proof
  import mud_pkg::*;
(
  (* gclk *) input logic        global_clock,
  input logic                   rst_n,
  input logic                   lane_rpt_valid,
  input logic [38:0]            lane_rpt_data,
  input logic [LANES-1:0]       other_valid,
  input logic [LANES*39-1:0]    other_data,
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

  // Top reset synchronizer, functional mode. The lane's own synchronizer
  // sees the same rst_n and clock, so it is low in exactly the same cycles.
  logic clk_rst_n;

  mud_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(clk_rst_n)
  );

  // The lane's report outputs are zero while its reset is in effect, because
  // its reset clears the report registers
  always_comb begin
    if (!clk_rst_n) begin
      assume (!lane_rpt_valid && lane_rpt_data == '0);
    end
  end

  localparam int OUTPUTS = 1 + 1 + 6 + 1 + 2 + 1 + 16 + 2 + 1 + 2 + 10 + 4 + 8 + 1 + 6 + 1 + 8 + 1 + 1 + 3;

  // Relay and matcher, once with each relay
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        relay_valid;
    logic [38:0] relay_data;

    if (copy == 0) begin : g_gold
      mud_spine_relay #(.WIDTH(40)) u_report_relay (
        .clk(clk),
        .rst_n(clk_rst_n),
        .d({lane_rpt_valid, lane_rpt_data}),
        .q({relay_valid, relay_data})
      );
    end else begin : g_mutant
      mud_spine_relay_mutant #(.WIDTH(40)) u_report_relay (
        .clk(clk),
        .rst_n(clk_rst_n),
        .d({lane_rpt_valid, lane_rpt_data}),
        .q({relay_valid, relay_data})
      );
    end

    logic [LANES-1:0] report_valid;
    logic [38:0]      report_data [LANES];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign report_valid[lane] = lane == 1 ? relay_valid : other_valid[lane];
      assign report_data[lane] = lane == 1 ? relay_data : other_data[39*lane +: 39];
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
      .rst_n(clk_rst_n),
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

    logic [OUTPUTS-1:0] outputs;

    assign outputs = {us_grant, lookup_valid, lookup_user, request_report, request_lane, request_waited,
                      request_seq, request_sf, request_half, request_rank, request_bin, request_frac,
                      request_residue, s3_valid, s3_user, s3_matched, s3_residue, s3_seen, s3_active,
                      s3_channel};
  end

  // Compare the matchers, the only reader of the relay. This job fails: the
  // mutant relay holds its value through the reset instead of taking d, so
  // a report that it held when rst_n fell reaches the matcher in the first
  // cycle after the release and is served as a new one.
  always_comb begin
    if (started) begin
      assert (g_copy[0].outputs == g_copy[1].outputs);
    end
  end

endmodule
