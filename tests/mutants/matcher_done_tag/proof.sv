// Lane status tags read only with the done pulse
module proof
  import mud_pkg::*;
(
  input logic                   any_rst_n,
  input logic                   any_scan_en,
  input logic [LANES-1:0]       any_lane_ready,
  input logic [LANES-1:0]       any_lane_busy,
  input logic [LANES-1:0]       any_lane_done,
  input logic [LANES-1:0]       any_reference_tag,
  input logic [LANES-1:0]       any_other_tag,
  input logic [LANES*40-1:0]    any_lane_counters,
  input logic [LANES-1:0]       any_report_valid,
  input logic [LANES*39-1:0]    any_reports,
  input logic                   any_us_req,
  input logic [5:0]             any_us_user,
  input logic                   any_fifo_full,
  input logic [7:0]             any_tolerance,
  input logic                   any_dispatch_valid,
  input logic [2:0]             any_dispatch_slot,
  input logic [5:0]             any_update_user,
  input logic                   any_update_residue_valid,
  input logic [7:0]             any_update_residue,
  input logic                   any_update_take,
  input logic                   any_update_clear,
  input logic                   any_update_config_valid,
  input logic                   any_update_active,
  input logic [2:0]             any_update_channel
);

  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Change the inputs on the falling edge; hold reset through the first cycle
  logic                rst_n_input;
  logic                scan_en;
  logic [LANES-1:0]    lane_ready;
  logic [LANES-1:0]    lane_busy;
  logic [LANES-1:0]    lane_done;
  logic [LANES-1:0]    reference_tag;
  logic [LANES-1:0]    other_tag;
  logic [LANES*40-1:0] lane_counters;
  logic [LANES-1:0]    report_valid;
  logic [LANES*39-1:0] reports;
  logic                us_req;
  logic [5:0]          us_user;
  logic                fifo_full;
  logic [7:0]          tolerance;
  logic                dispatch_valid;
  logic [2:0]          dispatch_slot;
  logic [5:0]          update_user;
  logic                update_residue_valid;
  logic [7:0]          update_residue;
  logic                update_take;
  logic                update_clear;
  logic                update_config_valid;
  logic                update_active;
  logic [2:0]          update_channel;
  logic                rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    scan_en <= any_scan_en;
    lane_ready <= any_lane_ready;
    lane_busy <= any_lane_busy;
    lane_done <= any_lane_done;
    reference_tag <= any_reference_tag;
    other_tag <= any_other_tag;
    lane_counters <= any_lane_counters;
    report_valid <= any_report_valid;
    reports <= any_reports;
    us_req <= any_us_req;
    us_user <= any_us_user;
    fifo_full <= any_fifo_full;
    tolerance <= any_tolerance;
    dispatch_valid <= any_dispatch_valid;
    dispatch_slot <= any_dispatch_slot;
    update_user <= any_update_user;
    update_residue_valid <= any_update_residue_valid;
    update_residue <= any_update_residue;
    update_take <= any_update_take;
    update_clear <= any_update_clear;
    update_config_valid <= any_update_config_valid;
    update_active <= any_update_active;
    update_channel <= any_update_channel;
  end

  assign rst_n = rst_n_input & started;

  // Let the mutant lanes' tags follow the reference's while done is high and be free
  // otherwise, which is all that ctrl_sts_tag_done proves about them
  logic [LANES-1:0] lane_tag [2];

  assign lane_tag[0] = reference_tag;
  assign lane_tag[1] = (lane_done & reference_tag) | (~lane_done & other_tag);

  logic [38:0] report_data [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_report
    assign report_data[lane] = reports[39*lane +: 39];
  end

  // Outputs of the status relays without the tag, and of the matcher
  typedef struct packed {
    logic [LANES*43-1:0] relayed;
    logic                us_grant;
    logic                lookup_valid;
    logic [5:0]          lookup_user;
    logic                request_report;
    logic [1:0]          request_lane;
    logic                request_waited;
    logic [15:0]         request_seq;
    logic [1:0]          request_sf;
    logic                request_half;
    logic [1:0]          request_rank;
    logic [9:0]          request_bin;
    logic [3:0]          request_frac;
    logic [7:0]          request_residue;
    logic                s3_valid;
    logic [5:0]          s3_user;
    logic                s3_matched;
    logic [7:0]          s3_residue;
    logic                s3_seen;
    logic                s3_active;
    logic [2:0]          s3_channel;
  } outputs_t;

  outputs_t copy_out [2];

  // Copy 0 takes the reference lanes' tags, copy 1 the mutant lanes'
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic [LANES-1:0] relayed_done;
    logic [LANES-1:0] relayed_tag;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [39:0] relayed_counters;
      logic        relayed_ready;
      logic        relayed_busy;

      mud_spine_relay #(.WIDTH(44)) u_status_relay (
        .clk(clk),
        .rst_n(rst_n),
        .d({lane_ready[lane], lane_busy[lane], lane_done[lane], lane_tag[copy][lane],
            lane_counters[40*lane +: 40]}),
        .q({relayed_ready, relayed_busy, relayed_done[lane], relayed_tag[lane],
            relayed_counters})
      );

      assign copy_out[copy].relayed[43*lane +: 43] = {relayed_ready, relayed_busy,
                                                      relayed_done[lane], relayed_counters};
    end

    mud_matcher u_matcher (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .report_valid(report_valid),
      .report_data(report_data),
      .us_req(us_req),
      .us_user(us_user),
      .us_grant(copy_out[copy].us_grant),
      .fifo_full(fifo_full),
      .tolerance(tolerance),
      .dispatch_valid(dispatch_valid),
      .dispatch_slot(dispatch_slot),
      .lane_done(relayed_done),
      .lane_done_tag(relayed_tag),
      .update_user(update_user),
      .update_residue_valid(update_residue_valid),
      .update_residue(update_residue),
      .update_take(update_take),
      .update_clear(update_clear),
      .update_config_valid(update_config_valid),
      .update_active(update_active),
      .update_channel(update_channel),
      .lookup_valid(copy_out[copy].lookup_valid),
      .lookup_user(copy_out[copy].lookup_user),
      .request_report(copy_out[copy].request_report),
      .request_lane(copy_out[copy].request_lane),
      .request_waited(copy_out[copy].request_waited),
      .request_seq(copy_out[copy].request_seq),
      .request_sf(copy_out[copy].request_sf),
      .request_half(copy_out[copy].request_half),
      .request_rank(copy_out[copy].request_rank),
      .request_bin(copy_out[copy].request_bin),
      .request_frac(copy_out[copy].request_frac),
      .request_residue(copy_out[copy].request_residue),
      .s3_valid(copy_out[copy].s3_valid),
      .s3_user(copy_out[copy].s3_user),
      .s3_matched(copy_out[copy].s3_matched),
      .s3_residue(copy_out[copy].s3_residue),
      .s3_seen(copy_out[copy].s3_seen),
      .s3_active(copy_out[copy].s3_active),
      .s3_channel(copy_out[copy].s3_channel)
    );
  end

  // Compare every output in every step after the first reset
  always @* begin
    if (started) begin
      assert (copy_out[1] == copy_out[0]);
    end
  end

endmodule
