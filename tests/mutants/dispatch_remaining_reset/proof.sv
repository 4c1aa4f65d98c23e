// Dispatcher and lane intakes against the mutant dispatcher
module proof
  import mud_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      win_valid,
  input logic                      win_first,
  input logic [63:0]               win_data,
  input logic [CHANNELS*20-1:0]    frequencies
);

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

  logic [19:0] chan_freq [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    assign chan_freq[channel] = frequencies[20*channel +: 20];
  end

  // Top reset synchronizer, functional mode. The lanes' own synchronizers
  // see the same rst_n and clock, so they release in the same cycle.
  logic clk_rst_n;

  mud_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(clk_rst_n)
  );

  // Dispatcher and four lane intakes, once with each dispatcher. The lanes
  // neither start nor finish a window, as in the first cycles after reset.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic             win_ready;
    logic [LANES-1:0] lane_ready;
    logic [LANES-1:0] lane_valid;
    logic             lane_first;
    logic [63:0]      lane_data;
    logic             dispatch_valid;
    logic [2:0]       dispatch_slot;

    if (copy == 0) begin : g_gold
      mud_dispatch u_dispatch (
        .clk(clk),
        .rst_n(clk_rst_n),
        .win_valid(win_valid),
        .win_first(win_first),
        .win_data(win_data),
        .win_ready(win_ready),
        .chan_freq(chan_freq),
        .lane_ready(lane_ready),
        .lane_busy('0),
        .lane_valid(lane_valid),
        .lane_first(lane_first),
        .lane_data(lane_data),
        .dispatch_valid(dispatch_valid),
        .dispatch_slot(dispatch_slot)
      );
    end else begin : g_mutant
      mud_dispatch_mutant u_dispatch (
        .clk(clk),
        .rst_n(clk_rst_n),
        .win_valid(win_valid),
        .win_first(win_first),
        .win_data(win_data),
        .win_ready(win_ready),
        .chan_freq(chan_freq),
        .lane_ready(lane_ready),
        .lane_busy('0),
        .lane_valid(lane_valid),
        .lane_first(lane_first),
        .lane_data(lane_data),
        .dispatch_valid(dispatch_valid),
        .dispatch_slot(dispatch_slot)
      );
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic        to_lane_valid;
      logic        to_lane_first;
      logic [63:0] to_lane_data;
      logic        beat_valid;
      logic        beat_first;
      logic [63:0] beat_data;
      logic        from_lane_ready;
      logic        window_full;
      logic [63:0] descriptor;
      logic        mem_en;
      logic [8:0]  mem_addr;
      logic [63:0] mem_wdata;

      mud_spine_relay #(.WIDTH(66)) u_window_relay (
        .clk(clk),
        .rst_n(clk_rst_n),
        .d({lane_valid[lane], lane_first, lane_data}),
        .q({to_lane_valid, to_lane_first, to_lane_data})
      );

      // Lane input register
      always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
          beat_valid <= 1'b0;
          beat_first <= 1'b0;
          beat_data <= '0;
        end else begin
          beat_valid <= to_lane_valid;
          beat_first <= to_lane_first;
          beat_data <= to_lane_data;
        end
      end

      lane_intake u_intake (
        .clk(clk),
        .rst_n(clk_rst_n),
        .beat_valid(beat_valid),
        .beat_first(beat_first),
        .beat_data(beat_data),
        .window_take(1'b0),
        .window_read_done(1'b0),
        .win_ready(from_lane_ready),
        .window_full(window_full),
        .descriptor(descriptor),
        .mem_en(mem_en),
        .mem_addr(mem_addr),
        .mem_wdata(mem_wdata)
      );

      mud_spine_relay #(.WIDTH(1)) u_status_relay (
        .clk(clk),
        .rst_n(clk_rst_n),
        .d(from_lane_ready),
        .q(lane_ready[lane])
      );
    end
  end

  // Compare win_ready, a port of the top. This job fails: with a count left
  // over from before the reset, the mutant passes the first descriptor to
  // lane 0 as a cut window's successor and keeps win_ready high, where the
  // dispatcher lowers it for a cycle until the lanes' win_ready arrives.
  always_comb begin
    if (started) begin
      assert (g_copy[0].win_ready == g_copy[1].win_ready);
    end
  end

endmodule
