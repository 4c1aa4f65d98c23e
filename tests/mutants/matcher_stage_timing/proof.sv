// Matcher and register file: timing of what the tracker's stage 4 samples
module proof
  import mud_pkg::*;
(
  input logic             any_rst_n,
  input logic             any_scan_en,
  input logic             any_access_start,
  input logic             any_access_write,
  input logic [15:2]      any_access_addr,
  input logic [31:0]      any_access_wdata,
  input logic [LANES-1:0] any_report_valid,
  input logic [LANES*39-1:0] any_report_data,
  input logic             any_fifo_full,
  input logic             any_dispatch_valid,
  input logic [2:0]       any_dispatch_slot,
  input logic [LANES-1:0] any_lane_done,
  input logic [LANES-1:0] any_lane_done_tag,
  input logic [5:0]       any_update_user,
  input logic             any_update_residue_valid,
  input logic [7:0]       any_update_residue,
  input logic             any_update_take,
  input logic             any_update_clear,
  input logic             any_update_config_valid,
  input logic             any_update_active,
  input logic [2:0]       any_update_channel,
  input logic             any_us_done,
  input logic [31:0]      any_us_rdata
);

  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Change the inputs on the falling edge; hold reset through the first cycle
  logic             rst_n_input;
  logic             scan_en;
  logic             access_start;
  logic             access_write;
  logic [15:2]      access_addr;
  logic [31:0]      access_wdata;
  logic [LANES-1:0] report_valid;
  logic [38:0]      report_data [LANES];
  logic             fifo_full;
  logic             dispatch_valid;
  logic [2:0]       dispatch_slot;
  logic [LANES-1:0] lane_done;
  logic [LANES-1:0] lane_done_tag;
  logic [5:0]       update_user;
  logic             update_residue_valid;
  logic [7:0]       update_residue;
  logic             update_take;
  logic             update_clear;
  logic             update_config_valid;
  logic             update_active;
  logic [2:0]       update_channel;
  logic             us_done;
  logic [31:0]      us_rdata;
  logic             rst_n;

  always @(negedge clk) begin
    rst_n_input <= any_rst_n;
    scan_en <= any_scan_en;
    access_start <= any_access_start;
    access_write <= any_access_write;
    access_addr <= any_access_addr;
    access_wdata <= any_access_wdata;
    report_valid <= any_report_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      report_data[lane] <= any_report_data[39*lane +: 39];
    end
    fifo_full <= any_fifo_full;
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
    us_done <= any_us_done;
    us_rdata <= any_us_rdata;
  end

  assign rst_n = rst_n_input & started;

  // Register file and matcher, connected as in the top
  logic [16:0] cfg_threshold;
  logic [2:0]  cfg_users;
  logic [7:0]  cfg_tolerance;
  logic [3:0]  cfg_gain_timing;
  logic [3:0]  cfg_gain_freq;
  logic [19:0] chan_freq [CHANNELS];
  logic        access_done;
  logic [31:0] access_rdata;
  logic        us_req;
  logic        us_write;
  logic [1:0]  us_field;
  logic [5:0]  us_user;
  logic [31:0] us_wdata;
  logic        us_grant;
  logic [15:0] lane_windows [LANES];
  logic [15:0] lane_cycles [LANES];
  logic [7:0]  lane_trip [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_windows[lane] = '0;
      lane_cycles[lane] = '0;
      lane_trip[lane] = '0;
    end
  end

  mud_regs u_regs (
    .clk(clk),
    .rst_n(rst_n),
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
    .lane_busy('0),
    .lane_ready('0),
    .us_req(us_req),
    .us_write(us_write),
    .us_field(us_field),
    .us_user(us_user),
    .us_wdata(us_wdata),
    .us_grant(us_grant),
    .us_done(us_done),
    .us_rdata(us_rdata)
  );

  // Outputs of the matcher that the tracker's stage 4 samples
  typedef struct packed {
    logic        s3_valid;
    logic [5:0]  s3_user;
    logic        s3_matched;
    logic [7:0]  s3_residue;
    logic        s3_seen;
    logic        s3_active;
    logic [2:0]  s3_channel;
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
    logic [3:0]  gain_timing;
    logic [3:0]  gain_freq;
  } sampled_t;

  sampled_t   sampled;
  logic       lookup_valid;
  logic [5:0] lookup_user;

  assign sampled.gain_timing = cfg_gain_timing;
  assign sampled.gain_freq = cfg_gain_freq;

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
    .request_report(sampled.request_report),
    .request_lane(sampled.request_lane),
    .request_waited(sampled.request_waited),
    .request_seq(sampled.request_seq),
    .request_sf(sampled.request_sf),
    .request_half(sampled.request_half),
    .request_rank(sampled.request_rank),
    .request_bin(sampled.request_bin),
    .request_frac(sampled.request_frac),
    .request_residue(sampled.request_residue),
    .s3_valid(sampled.s3_valid),
    .s3_user(sampled.s3_user),
    .s3_matched(sampled.s3_matched),
    .s3_residue(sampled.s3_residue),
    .s3_seen(sampled.s3_seen),
    .s3_active(sampled.s3_active),
    .s3_channel(sampled.s3_channel)
  );

  // Hold each sampled value from the clock's high phase into its low phase, unless reset
  // clears it at the falling edge
  sampled_t high_phase;

  always @(negedge clk) begin
    high_phase <= sampled;
  end

  always @* begin
    if (started && !clk && rst_n) begin
      assert (sampled == high_phase);
    end
  end

  // Stage 3 is never valid in two cycles in a row
  logic previous_s3_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_s3_valid <= 1'b0;
    end else begin
      previous_s3_valid <= sampled.s3_valid;
    end
  end

  always @* begin
    assert (!(sampled.s3_valid && previous_s3_valid));
  end

endmodule
