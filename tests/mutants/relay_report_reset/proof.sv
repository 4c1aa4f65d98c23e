// Report relay of lane 1 without reset
module proof
  import mud_pkg::*;
(
  input logic                any_rst_n,
  input logic                any_test_mode,
  input logic                any_scan_en,
  input logic                any_window_full,
  input logic [63:0]         any_descriptor,
  input logic                any_report_ready,
  input logic                any_answer_valid,
  input logic [31:0]         any_answer_data,
  input logic [16:0]         any_threshold,
  input logic [2:0]          any_users,
  input logic                any_peak_valid,
  input logic [9:0]          any_peak_bin,
  input logic [3:0]          any_peak_fraction,
  input logic [16:0]         any_peak_magnitude,
  input logic [LANES-1:0]    any_other_valid,
  input logic [LANES*39-1:0] any_other_reports,
  input logic                any_us_req,
  input logic [5:0]          any_us_user,
  input logic                any_fifo_full,
  input logic [7:0]          any_tolerance,
  input logic                any_dispatch_valid,
  input logic [2:0]          any_dispatch_slot,
  input logic [LANES-1:0]    any_lane_done,
  input logic [LANES-1:0]    any_lane_done_tag,
  input logic [5:0]          any_update_user,
  input logic                any_update_residue_valid,
  input logic [7:0]          any_update_residue,
  input logic                any_update_take,
  input logic                any_update_clear,
  input logic                any_update_config_valid,
  input logic                any_update_active,
  input logic [2:0]          any_update_channel
);

  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Change the inputs on the falling edge; hold reset through the first cycle
  logic                rst_n_input;
  logic                test_mode;
  logic                scan_en;
  logic                window_full;
  logic [63:0]         descriptor;
  logic                report_ready;
  logic                answer_valid;
  logic [31:0]         answer_data;
  logic [16:0]         threshold;
  logic [2:0]          users;
  logic                peak_valid;
  logic [9:0]          peak_bin;
  logic [3:0]          peak_fraction;
  logic [16:0]         peak_magnitude;
  logic [LANES-1:0]    other_valid;
  logic [LANES*39-1:0] other_reports;
  logic                us_req;
  logic [5:0]          us_user;
  logic                fifo_full;
  logic [7:0]          tolerance;
  logic                dispatch_valid;
  logic [2:0]          dispatch_slot;
  logic [LANES-1:0]    lane_done;
  logic [LANES-1:0]    lane_done_tag;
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
    test_mode <= any_test_mode;
    scan_en <= any_scan_en;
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
    other_valid <= any_other_valid;
    other_reports <= any_other_reports;
    us_req <= any_us_req;
    us_user <= any_us_user;
    fifo_full <= any_fifo_full;
    tolerance <= any_tolerance;
    dispatch_valid <= any_dispatch_valid;
    dispatch_slot <= any_dispatch_slot;
    lane_done <= any_lane_done;
    lane_done_tag <= any_lane_done_tag;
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

  // Top and lane reset synchronizers on the same rst_n, as in mud_top.sv
  logic clk_rst_n;
  logic lane_rst_n;

  mud_reset_sync u_top_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(clk_rst_n)
  );

  mud_reset_sync u_lane_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(lane_rst_n)
  );

  // Lane sequencer, which drives the lane's report port. Its other outputs stay in the lane.
  logic        rpt_valid;
  logic [55:0] rpt_data;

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
    .window_take(),
    .fft_start(),
    .sf_code(),
    .frequency(),
    .search_start(),
    .spectrum_memory(),
    .cancel_start(),
    .answer_matched(),
    .answer_tau(),
    .answer_nu(),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .sts_windows(),
    .sts_cycles(),
    .sts_trip(),
    .sts_busy(),
    .sts_done(),
    .sts_tag()
  );

  // Report relays of lane 1
  logic        reference_valid;
  logic [38:0] reference_data;
  logic        mutant_valid;
  logic [38:0] mutant_data;

  mud_spine_relay #(.WIDTH(40)) reference_relay (
    .clk(clk),
    .rst_n(clk_rst_n),
    .d({rpt_valid, rpt_data[38:0]}),
    .q({reference_valid, reference_data})
  );

  mud_spine_relay_mutant #(.WIDTH(40)) mutant_relay (
    .clk(clk),
    .rst_n(clk_rst_n),
    .d({rpt_valid, rpt_data[38:0]}),
    .q({mutant_valid, mutant_data})
  );

  // Outputs of the matcher, the only reader of the report relays
  typedef struct packed {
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
  } outputs_t;

  outputs_t reference_out;
  outputs_t mutant_out;

  // Give both matchers the other lanes' reports unchanged and lane 1's from its own relay
  logic [LANES-1:0] reference_report_valid;
  logic [LANES-1:0] mutant_report_valid;
  logic [38:0]      reference_report_data [LANES];
  logic [38:0]      mutant_report_data [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_report
    if (lane == 1) begin : g_relayed
      assign reference_report_valid[lane] = reference_valid;
      assign reference_report_data[lane] = reference_data;
      assign mutant_report_valid[lane] = mutant_valid;
      assign mutant_report_data[lane] = mutant_data;
    end else begin : g_free
      assign reference_report_valid[lane] = other_valid[lane];
      assign reference_report_data[lane] = other_reports[39*lane +: 39];
      assign mutant_report_valid[lane] = other_valid[lane];
      assign mutant_report_data[lane] = other_reports[39*lane +: 39];
    end
  end

  mud_matcher reference (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .report_valid(reference_report_valid),
    .report_data(reference_report_data),
    .us_req(us_req),
    .us_user(us_user),
    .us_grant(reference_out.us_grant),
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
    .lookup_valid(reference_out.lookup_valid),
    .lookup_user(reference_out.lookup_user),
    .request_report(reference_out.request_report),
    .request_lane(reference_out.request_lane),
    .request_waited(reference_out.request_waited),
    .request_seq(reference_out.request_seq),
    .request_sf(reference_out.request_sf),
    .request_half(reference_out.request_half),
    .request_rank(reference_out.request_rank),
    .request_bin(reference_out.request_bin),
    .request_frac(reference_out.request_frac),
    .request_residue(reference_out.request_residue),
    .s3_valid(reference_out.s3_valid),
    .s3_user(reference_out.s3_user),
    .s3_matched(reference_out.s3_matched),
    .s3_residue(reference_out.s3_residue),
    .s3_seen(reference_out.s3_seen),
    .s3_active(reference_out.s3_active),
    .s3_channel(reference_out.s3_channel)
  );

  mud_matcher_mutant mutant (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .report_valid(mutant_report_valid),
    .report_data(mutant_report_data),
    .us_req(us_req),
    .us_user(us_user),
    .us_grant(mutant_out.us_grant),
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
    .lookup_valid(mutant_out.lookup_valid),
    .lookup_user(mutant_out.lookup_user),
    .request_report(mutant_out.request_report),
    .request_lane(mutant_out.request_lane),
    .request_waited(mutant_out.request_waited),
    .request_seq(mutant_out.request_seq),
    .request_sf(mutant_out.request_sf),
    .request_half(mutant_out.request_half),
    .request_rank(mutant_out.request_rank),
    .request_bin(mutant_out.request_bin),
    .request_frac(mutant_out.request_frac),
    .request_residue(mutant_out.request_residue),
    .s3_valid(mutant_out.s3_valid),
    .s3_user(mutant_out.s3_user),
    .s3_matched(mutant_out.s3_matched),
    .s3_residue(mutant_out.s3_residue),
    .s3_seen(mutant_out.s3_seen),
    .s3_active(mutant_out.s3_active),
    .s3_channel(mutant_out.s3_channel)
  );

  // Compare every output in every step after the first reset
  always @* begin
    if (started) begin
      assert (mutant_out == reference_out);
    end
  end

  // Lemmas proved alongside
  `define SAME(name) assert (mutant.name == reference.name)

  // Keep both synchronizers in step, with the second stage never ahead of the first
  always @* begin
    assert (u_lane_reset.first_stage == u_top_reset.first_stage);
    assert (u_lane_reset.second_stage == u_top_reset.second_stage);
    if (u_top_reset.second_stage) begin
      assert (u_top_reset.first_stage);
    end
  end

  // The lane's report registers are cleared with the top's reset, so the mutant relay takes
  // zeros at every edge inside a reset and matches the reference relay once it ends
  always @* begin
    if (!clk_rst_n) begin
      assert (!rpt_valid && rpt_data == '0);
    end else begin
      assert (mutant_valid == reference_valid);
      assert (mutant_data == reference_data);
    end
  end

  // Every register of the matchers is equal in both copies
  always @* begin
    `SAME(idle);
    `SAME(above_last);
    `SAME(pending);
    `SAME(request_slot);
    `SAME(request_channel);
    `SAME(residue_plus_tolerance);
    `SAME(tolerance_window);
    `SAME(tolerance_all);
    `SAME(s0_valid);
    `SAME(s1_valid);
    `SAME(s2_valid);
    `SAME(s3_valid);
    `SAME(s3_user);
    `SAME(s3_matched);
    `SAME(active);
    `SAME(live);
    `SAME(u_request_gate.u_cell.enable_latched);
    `SAME(u_distance_gate.u_cell.enable_latched);
    `SAME(u_group_gate.u_cell.enable_latched);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pending
    always @* begin
      `SAME(pending_data[lane]);
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    always @* begin
      `SAME(older[slot]);
    end
  end

  for (genvar group = 0; group < USERS / 8; group++) begin : g_group
    always @* begin
      `SAME(group_distance[group]);
      `SAME(group_index[group]);
    end
  end

  for (genvar user = 0; user < USERS; user++) begin : g_user
    always @* begin
      `SAME(distance[user]);
      `SAME(channel[user]);
      `SAME(seen_set[user]);
      `SAME(g_residue[user].value);
      `SAME(g_residue[user].u_residue_gate.u_cell.enable_latched);
    end
  end

endmodule
