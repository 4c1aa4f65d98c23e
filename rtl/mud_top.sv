// Chickadee-MUD top level
module mud_top
  import mud_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        win_valid,
  input  logic        win_first,
  input  logic        win_last,
  input  logic [63:0] win_data,
  output logic        win_ready,

  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Reset synchronizers of the two domains
  logic clk_rst_n;
  logic reg_side_rst_n;

  mud_reset_sync u_clk_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(clk_rst_n)
  );

  mud_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_side_rst_n)
  );

  // Settings from the register file
  logic [16:0] cfg_threshold;
  logic [2:0]  cfg_users;
  logic [7:0]  cfg_tolerance;
  logic [3:0]  cfg_gain_timing;
  logic [3:0]  cfg_gain_freq;
  logic [19:0] chan_freq [CHANNELS];

  // Dispatcher to lanes, at the elbow
  logic [LANES-1:0] dispatch_lane_valid;
  logic             dispatch_first;
  logic [63:0]      dispatch_data;
  logic             dispatch_valid;
  logic [2:0]       dispatch_slot;

  // Lane outputs after the spine relays
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_done;
  logic [LANES-1:0] lane_done_tag;
  logic [15:0]      lane_windows [LANES];
  logic [15:0]      lane_cycles [LANES];
  logic [7:0]       lane_trip [LANES];
  logic [LANES-1:0] report_valid;
  logic [38:0]      report_data [LANES];

  // Answer from the tracker
  logic        answer_valid;
  logic [1:0]  answer_lane;
  logic [31:0] answer_data;

  // Lanes and their spine relays
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        to_lane_win_valid;
    logic        to_lane_win_first;
    logic [63:0] to_lane_win_data;
    logic        to_lane_ans_valid;
    logic [31:0] to_lane_ans_data;
    logic        to_lane_rpt_ready;

    logic        from_lane_win_ready;
    logic        from_lane_rpt_valid;
    logic [55:0] from_lane_rpt_data;
    logic [15:0] from_lane_windows;
    logic [15:0] from_lane_cycles;
    logic [7:0]  from_lane_trip;
    logic        from_lane_busy;
    logic        from_lane_done;
    logic        from_lane_tag;

    mud_spine_relay #(.WIDTH(66)) u_window_relay (
      .clk(clk),
      .rst_n(clk_rst_n),
      .d({dispatch_lane_valid[lane], dispatch_first, dispatch_data}),
      .q({to_lane_win_valid, to_lane_win_first, to_lane_win_data})
    );

    mud_spine_relay #(.WIDTH(34)) u_answer_relay (
      .clk(clk),
      .rst_n(clk_rst_n),
      .d({1'b1, answer_valid && answer_lane == 2'(lane), answer_data}),
      .q({to_lane_rpt_ready, to_lane_ans_valid, to_lane_ans_data})
    );

    mud_spine_relay #(.WIDTH(40)) u_report_relay (
      .clk(clk),
      .rst_n(clk_rst_n),
      .d({from_lane_rpt_valid, from_lane_rpt_data[38:0]}),
      .q({report_valid[lane], report_data[lane]})
    );

    mud_spine_relay #(.WIDTH(44)) u_status_relay (
      .clk(clk),
      .rst_n(clk_rst_n),
      .d({from_lane_win_ready, from_lane_busy, from_lane_done, from_lane_tag,
          from_lane_windows, from_lane_cycles, from_lane_trip}),
      .q({lane_ready[lane], lane_busy[lane], lane_done[lane], lane_done_tag[lane],
          lane_windows[lane], lane_cycles[lane], lane_trip[lane]})
    );

    mud_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in[LANE_SCAN_CHAINS*lane +: LANE_SCAN_CHAINS]),
      .scan_out(scan_out[LANE_SCAN_CHAINS*lane +: LANE_SCAN_CHAINS]),
      .win_valid(to_lane_win_valid),
      .win_first(to_lane_win_first),
      .win_data(to_lane_win_data),
      .win_ready(from_lane_win_ready),
      .rpt_valid(from_lane_rpt_valid),
      .rpt_data(from_lane_rpt_data),
      .rpt_ready(to_lane_rpt_ready),
      .ans_valid(to_lane_ans_valid),
      .ans_data(to_lane_ans_data),
      .cfg_threshold(cfg_threshold),
      .cfg_users(cfg_users),
      .sts_windows(from_lane_windows),
      .sts_cycles(from_lane_cycles),
      .sts_trip(from_lane_trip),
      .sts_busy(from_lane_busy),
      .sts_done(from_lane_done),
      .sts_tag(from_lane_tag)
    );
  end

  // Top chains are inserted by the scan flow
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

  // Window dispatch
  mud_dispatch u_dispatch (
    .clk(clk),
    .rst_n(clk_rst_n),
    .win_valid(win_valid),
    .win_first(win_first),
    .win_data(win_data),
    .win_ready(win_ready),
    .chan_freq(chan_freq),
    .lane_ready(lane_ready),
    .lane_busy(lane_busy),
    .lane_valid(dispatch_lane_valid),
    .lane_first(dispatch_first),
    .lane_data(dispatch_data),
    .dispatch_valid(dispatch_valid),
    .dispatch_slot(dispatch_slot)
  );

  // User-state requests from the register file
  logic        us_req;
  logic        us_write;
  logic [1:0]  us_field;
  logic [5:0]  us_user;
  logic [31:0] us_wdata;
  logic        us_grant;
  logic        us_done;
  logic [31:0] us_rdata;

  // Matcher to tracker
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

  // Tracker to matcher
  logic [5:0]  update_user;
  logic        update_residue_valid;
  logic [7:0]  update_residue;
  logic        update_take;
  logic        update_clear;
  logic        update_config_valid;
  logic        update_active;
  logic [2:0]  update_channel;

  logic        fifo_full;
  logic        result_valid;
  logic [31:0] result_data;

  mud_matcher u_matcher (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .report_valid(report_valid),
    .report_data(report_data),
    .us_req(us_req),
    .us_user(us_user),
    .us_grant(us_grant),
    .fifo_full(fifo_full),
    .tolerance(cfg_tolerance),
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

  mud_tracker u_tracker (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .gain_timing(cfg_gain_timing),
    .gain_freq(cfg_gain_freq),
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
    .us_write(us_write),
    .us_field(us_field),
    .us_wdata(us_wdata),
    .s3_valid(s3_valid),
    .s3_user(s3_user),
    .s3_matched(s3_matched),
    .s3_residue(s3_residue),
    .s3_seen(s3_seen),
    .s3_active(s3_active),
    .s3_channel(s3_channel),
    .answer_valid(answer_valid),
    .answer_lane(answer_lane),
    .answer_data(answer_data),
    .update_user(update_user),
    .update_residue_valid(update_residue_valid),
    .update_residue(update_residue),
    .update_take(update_take),
    .update_clear(update_clear),
    .update_config_valid(update_config_valid),
    .update_active(update_active),
    .update_channel(update_channel),
    .result_valid(result_valid),
    .result_data(result_data),
    .us_done(us_done),
    .us_rdata(us_rdata)
  );

  mud_result_fifo u_result_fifo (
    .clk(clk),
    .rst_n(clk_rst_n),
    .write_next(answer_valid),
    .write_valid(result_valid),
    .write_data(result_data),
    .full(fifo_full),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_ready(res_ready)
  );

  // Register port and register file
  logic        access_start;
  logic        access_write;
  logic [15:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  mud_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_side_rst_n),
    .clk(clk),
    .clk_rst_n(clk_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  mud_regs u_regs (
    .clk(clk),
    .rst_n(clk_rst_n),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .cfg_threshold(cfg_threshold),
    .cfg_users(cfg_users),
    .cfg_tolerance(cfg_tolerance),
    .cfg_gain_timing(cfg_gain_timing),
    .cfg_gain_freq(cfg_gain_freq),
    .chan_freq(chan_freq),
    .lane_windows(lane_windows),
    .lane_cycles(lane_cycles),
    .lane_trip(lane_trip),
    .lane_busy(lane_busy),
    .lane_ready(lane_ready),
    .us_req(us_req),
    .us_write(us_write),
    .us_field(us_field),
    .us_user(us_user),
    .us_wdata(us_wdata),
    .us_grant(us_grant),
    .us_done(us_done),
    .us_rdata(us_rdata)
  );

endmodule
