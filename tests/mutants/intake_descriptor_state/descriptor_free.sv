// Dispatcher sends a descriptor only to a lane whose window memory is free or filling
module descriptor_free
  import mud_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      win_valid,
  input logic                      win_first,
  input logic [63:0]               win_data,
  input logic [CHANNELS*20-1:0]    frequencies,
  input logic [LANES-1:0]          from_lane_busy,
  input logic [LANES-1:0]          window_take,
  input logic [LANES-1:0]          window_read_done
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

  // Top reset synchronizer, functional mode. Each lane's own synchronizer
  // sees the same rst_n and clock, so it releases in the same cycle.
  logic clk_rst_n;

  mud_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(clk_rst_n)
  );

  // Dispatcher. The reads of the lanes' window memories are free, and so
  // are their busy flags, except that a lane reports busy only once a
  // descriptor has reached its port since rst_n was last low, which
  // tests/lane/tb_lane.sv asserts at the lane's ports.
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_busy;
  logic             win_ready;
  logic [LANES-1:0] lane_valid;
  logic             lane_first;
  logic [63:0]      lane_data;
  logic             dispatch_valid;
  logic [2:0]       dispatch_slot;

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
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_data(lane_data),
    .dispatch_valid(dispatch_valid),
    .dispatch_slot(dispatch_slot)
  );

  // Spine relays, the lane's input register and its intake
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

    // Input register, as in the lane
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
      .window_take(window_take[lane]),
      .window_read_done(window_read_done[lane]),
      .win_ready(from_lane_ready),
      .window_full(window_full),
      .descriptor(descriptor),
      .mem_en(mem_en),
      .mem_addr(mem_addr),
      .mem_wdata(mem_wdata)
    );

    // The lane's win_ready port is the intake's
    mud_spine_relay #(.WIDTH(2)) u_status_relay (
      .clk(clk),
      .rst_n(clk_rst_n),
      .d({from_lane_ready, from_lane_busy[lane]}),
      .q({lane_ready[lane], lane_busy[lane]})
    );

    logic descriptor_seen;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        descriptor_seen <= 1'b0;
      end else if (to_lane_valid && to_lane_first) begin
        descriptor_seen <= 1'b1;
      end
    end

    always_comb begin
      if (from_lane_busy[lane]) begin
        assume (descriptor_seen);
      end
    end

    // Check the intake's state at every descriptor
    always_comb begin
      if (started && beat_valid && beat_first) begin
        assert (2'(u_intake.state) <= 2'd1);
      end
    end
  end

endmodule
