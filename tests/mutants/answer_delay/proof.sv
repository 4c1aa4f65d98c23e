// Delay of an answer that did not wait
module proof
  import mud_pkg::*;
(
  input logic                   any_rst_n,
  input logic [LANES-1:0]       any_rpt_valid,
  input logic [LANES*39-1:0]    any_rpt_data,
  input logic                   any_us_req,
  input logic                   any_us_write,
  input logic [1:0]             any_us_field,
  input logic [5:0]             any_us_user,
  input logic [31:0]            any_us_wdata,
  input logic                   any_fifo_full,
  input logic [7:0]             any_tolerance,
  input logic [3:0]             any_gain_timing,
  input logic [3:0]             any_gain_freq,
  input logic                   any_dispatch_valid,
  input logic [2:0]             any_dispatch_slot,
  input logic [LANES-1:0]       any_lane_done,
  input logic [LANES-1:0]       any_lane_done_tag
);

  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Change the inputs on the falling edge; hold reset through the first cycle
  logic                rst_n_input;
  logic [LANES-1:0]    rpt_valid;
  logic [LANES*39-1:0] rpt_data;
  logic                us_req;
  logic                us_write;
  logic [1:0]          us_field;
  logic [5:0]          us_user;
  logic [31:0]         us_wdata;
  logic                fifo_full;
  logic [7:0]          tolerance;
  logic [3:0]          gain_timing;
  logic [3:0]          gain_freq;
  logic                dispatch_valid;
  logic [2:0]          dispatch_slot;
  logic [LANES-1:0]    lane_done;
  logic [LANES-1:0]    lane_done_tag;
  logic                rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    rpt_valid <= any_rpt_valid;
    rpt_data <= any_rpt_data;
    us_req <= any_us_req;
    us_write <= any_us_write;
    us_field <= any_us_field;
    us_user <= any_us_user;
    us_wdata <= any_us_wdata;
    fifo_full <= any_fifo_full;
    tolerance <= any_tolerance;
    gain_timing <= any_gain_timing;
    gain_freq <= any_gain_freq;
    dispatch_valid <= any_dispatch_valid;
    dispatch_slot <= any_dispatch_slot;
    lane_done <= any_lane_done;
    lane_done_tag <= any_lane_done_tag;
  end

  assign rst_n = rst_n_input & started;

  // Hold scan_en low, as in functional mode; a high scan_en opens the request register's
  // clock gate and can send a stale answer to another lane
  logic scan_en;

  assign scan_en = 1'b0;

  // Matcher and tracker, wired as in the top
  logic [LANES-1:0] report_valid;
  logic [38:0]      report_data [LANES];
  logic             us_grant;
  logic             lookup_valid;
  logic [5:0]       lookup_user;
  logic             request_report;
  logic [1:0]       request_lane;
  logic             request_waited;
  logic [15:0]      request_seq;
  logic [1:0]       request_sf;
  logic             request_half;
  logic [1:0]       request_rank;
  logic [9:0]       request_bin;
  logic [3:0]       request_frac;
  logic [7:0]       request_residue;
  logic             s3_valid;
  logic [5:0]       s3_user;
  logic             s3_matched;
  logic [7:0]       s3_residue;
  logic             s3_seen;
  logic             s3_active;
  logic [2:0]       s3_channel;
  logic [5:0]       update_user;
  logic             update_residue_valid;
  logic [7:0]       update_residue;
  logic             update_take;
  logic             update_clear;
  logic             update_config_valid;
  logic             update_active;
  logic [2:0]       update_channel;
  logic             answer_valid;
  logic [1:0]       answer_lane;
  logic [31:0]      answer_data;
  logic             result_valid;
  logic [31:0]      result_data;
  logic             us_done;
  logic [31:0]      us_rdata;

  mud_matcher u_matcher (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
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

  mud_tracker u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gain_timing(gain_timing),
    .gain_freq(gain_freq),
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

  // Report and answer relays of each lane, and the lane's report history
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        ans_valid;
    logic [31:0] ans_data;
    logic        rpt_ready;
    logic [6:0]  reported;

    mud_spine_relay #(.WIDTH(40)) u_report_relay (
      .clk(clk),
      .rst_n(rst_n),
      .d({rpt_valid[lane], rpt_data[39*lane +: 39]}),
      .q({report_valid[lane], report_data[lane]})
    );

    mud_spine_relay #(.WIDTH(34)) u_answer_relay (
      .clk(clk),
      .rst_n(rst_n),
      .d({1'b1, answer_valid && answer_lane == 2'(lane), answer_data}),
      .q({rpt_ready, ans_valid, ans_data})
    );

    // Shift the lane's rpt_valid as the relay samples it
    always @(posedge clk) begin
      reported <= {reported[5:0], rpt_valid[lane]};
    end

    // Check that an answer that did not wait reaches the lane's port 7 cycles after a report
    always @* begin
      if (started && ans_valid && !ans_data[31]) begin
        assert (reported[6]);
      end
    end
  end

endmodule
