// Lanes and dispatcher against mutated lanes, leaving reset
module proof
  import mud_pkg::*;
(
  (* gclk *) input logic         global_clock,
  input logic                    rst_n,
  input logic                    win_valid,
  input logic                    win_first,
  input logic [63:0]             win_data,
  input logic [CHANNELS*20-1:0]  frequencies,
  input logic                    answer_valid,
  input logic [1:0]              answer_lane,
  input logic [31:0]             answer_data,
  input logic [16:0]             cfg_threshold,
  input logic [2:0]              cfg_users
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

  // Hold each reset for at least the specification's ten cycles
  logic       previous_rst_n = 1'b0;
  logic [4:0] low_steps = '0;

  always_ff @(posedge global_clock) begin
    previous_rst_n <= rst_n;
    low_steps <= rst_n ? 5'd0 : ((low_steps == 5'd31) ? 5'd31 : low_steps + 5'd1);
  end

  always_comb begin
    if (rst_n && !previous_rst_n) begin
      assume (low_steps >= 5'd20);
    end
  end

  logic [19:0] chan_freq [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    assign chan_freq[channel] = frequencies[20*channel +: 20];
  end

  // Top reset synchronizer, functional mode
  logic clk_rst_n;

  mud_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(clk_rst_n)
  );

  // Each copy: dispatcher, spine relays and four lanes, as in the top
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic             win_ready;
    logic [LANES-1:0] dispatch_lane_valid;
    logic             dispatch_first;
    logic [63:0]      dispatch_data;
    logic             dispatch_valid;
    logic [2:0]       dispatch_slot;
    logic [LANES-1:0] lane_ready;
    logic [LANES-1:0] lane_busy;
    logic [LANES*84-1:0] relayed;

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
      logic [3:0]  scan_out;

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
        .q(relayed[84*lane +: 40])
      );

      mud_spine_relay #(.WIDTH(44)) u_status_relay (
        .clk(clk),
        .rst_n(clk_rst_n),
        .d({from_lane_win_ready, from_lane_busy, from_lane_done, from_lane_tag,
            from_lane_windows, from_lane_cycles, from_lane_trip}),
        .q(relayed[84*lane+40 +: 44])
      );

      assign lane_ready[lane] = relayed[84*lane+83];
      assign lane_busy[lane] = relayed[84*lane+82];

      if (copy == 0) begin : g_gold
        mud_lane u_lane (
          .clk(clk),
          .rst_n(rst_n),
          .test_mode(1'b0),
          .scan_en(1'b0),
          .scan_in(4'd0),
          .scan_out(scan_out),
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
      end else begin : g_mutant
        mud_lane_mutant u_lane (
          .clk(clk),
          .rst_n(rst_n),
          .test_mode(1'b0),
          .scan_en(1'b0),
          .scan_in(4'd0),
          .scan_out(scan_out),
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
    end
  end

  // Compare win_ready and everything that the spine relays pass to the top
  always_comb begin
    if (started) begin
      assert (g_copy[0].win_ready == g_copy[1].win_ready);
      assert (g_copy[0].relayed == g_copy[1].relayed);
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
