// Beats reach an intake only in a state that takes them
module beat_state
  import mud_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   test_mode,
  input logic                   win_valid,
  input logic                   win_first,
  input logic [63:0]            win_data,
  input logic [CHANNELS*20-1:0] frequencies,
  input logic [LANES-1:0]       other_ready,
  input logic [LANES-1:0]       lane_busy,
  input logic [LANES-1:0]       lane_enable,
  input logic [1:0]             watch,
  input logic                   window_take,
  input logic                   window_read_done
);

  // Hold reset in the first step
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always @* begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // Keep the watched lane constant
  logic [1:0] watch_held;

  always_ff @(posedge clk) begin
    watch_held <= watch;
  end

  always @* begin
    if (!first) begin
      assume (watch == watch_held);
    end
  end

  logic [19:0] chan_freq [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    assign chan_freq[channel] = frequencies[20*channel +: 20];
  end

  // Reset synchronizer. The lane's own synchronizer is the same module on the same
  // rst_n, clock and test_mode, so one instance stands for both.
  logic clk_rst_n;

  mud_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(clk_rst_n)
  );

  // Dispatcher of revision 2. Only the watched lane's ready flag comes from an
  // intake, and the other lanes' flags and LANE_ENABLE are free.
  logic [LANES-1:0] lane_ready;
  logic             win_ready;
  logic [LANES-1:0] lane_valid;
  logic             lane_first;
  logic [63:0]      lane_data;
  logic             dispatch_valid;
  logic [2:0]       dispatch_slot;
  logic             watched_ready;

  assign lane_ready = (other_ready & ~(LANES'(1) << watch)) | (LANES'(watched_ready) << watch);

  mud_dispatch u_dispatch (
    .clk(clk),
    .rst_n(clk_rst_n),
    .win_valid(win_valid),
    .win_first(win_first),
    .win_data(win_data),
    .win_ready(win_ready),
    .chan_freq(chan_freq),
    .lane_enable(lane_enable),
    .lane_ready(lane_ready),
    .lane_busy(lane_busy),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_data(lane_data),
    .dispatch_valid(dispatch_valid),
    .dispatch_slot(dispatch_slot)
  );

  // Window relay, the lane's input register and its intake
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
    .d({lane_valid[watch], lane_first, lane_data}),
    .q({to_lane_valid, to_lane_first, to_lane_data})
  );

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
    .window_take(window_take),
    .window_read_done(window_read_done),
    .win_ready(from_lane_ready),
    .window_full(window_full),
    .descriptor(descriptor),
    .mem_en(mem_en),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata)
  );

  // Status relay of the lane's win_ready
  mud_spine_relay #(.WIDTH(1)) u_status_relay (
    .clk(clk),
    .rst_n(clk_rst_n),
    .d(from_lane_ready),
    .q(watched_ready)
  );

  // Busy flags of every lane. A lane reports busy only once a descriptor has
  // reached its port since rst_n was last low, which tests/lane/tb_lane.sv
  // asserts at the lane's ports.
  logic [LANES-1:0] sent;
  logic [LANES-1:0] seen;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic to_lane_valid;
    logic to_lane_first;
    logic descriptor_seen;

    mud_spine_relay #(.WIDTH(2)) u_window_relay (
      .clk(clk),
      .rst_n(clk_rst_n),
      .d({lane_valid[lane], lane_first}),
      .q({to_lane_valid, to_lane_first})
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        descriptor_seen <= 1'b0;
      end else if (to_lane_valid && to_lane_first) begin
        descriptor_seen <= 1'b1;
      end
    end

    assign seen[lane] = descriptor_seen;

    always @* begin
      if (lane_busy[lane]) begin
        assume (descriptor_seen);
      end
    end

    // Mark the lanes that the dispatcher has sent a descriptor since reset
    always_ff @(posedge clk or negedge clk_rst_n) begin
      if (!clk_rst_n) begin
        sent[lane] <= 1'b0;
      end else if (u_dispatch.descriptor_go && u_dispatch.target == 2'(lane)) begin
        sent[lane] <= 1'b1;
      end
    end
  end

  // Check the intake's state at every beat
  logic [1:0] state;

  assign state = 2'(u_intake.state);

  always @* begin
    if (!first && beat_valid) begin
      if (beat_first) begin
        assert (state == 2'd0 || state == 2'd1);
      end else begin
        assert (state == 2'd1);
      end
    end
  end

  // Replay the beats in flight, oldest first, on the intake's window. Every
  // beat must find the window able to take it, and the dispatcher must owe
  // exactly the samples that the open window still lacks.
  logic        flight_sample [3];
  logic        flight_descriptor [3];
  logic [1:0]  flight_code [3];
  logic        open;
  logic        accepting;
  logic        legal;
  logic [10:0] have;
  logic [10:0] size;
  logic [10:0] owed;

  assign flight_sample[0] = beat_valid && !beat_first;
  assign flight_descriptor[0] = beat_valid && beat_first;
  assign flight_code[0] = beat_data[17:16];
  assign flight_sample[1] = to_lane_valid && !to_lane_first;
  assign flight_descriptor[1] = to_lane_valid && to_lane_first;
  assign flight_code[1] = to_lane_data[17:16];
  assign flight_sample[2] = lane_valid[watch] && !lane_first;
  assign flight_descriptor[2] = lane_valid[watch] && lane_first;
  assign flight_code[2] = lane_data[17:16];

  always @* begin
    open = state == 2'd1;
    accepting = state == 2'd0 || state == 2'd1;
    legal = 1'b1;
    have = {2'b00, u_intake.count};
    size = 11'd64 << descriptor[17:16];
    for (int stage = 0; stage < 3; stage++) begin
      if (flight_descriptor[stage]) begin
        legal = legal && accepting;
        open = 1'b1;
        accepting = 1'b1;
        have = '0;
        size = 11'd64 << flight_code[stage];
      end else if (flight_sample[stage]) begin
        legal = legal && open;
        have = have + 11'd1;
        if (have == size) begin
          open = 1'b0;
          accepting = 1'b0;
        end
      end
    end
    owed = (u_dispatch.current_lane == watch) ? {1'b0, u_dispatch.remaining} : '0;
  end

  // Strengthen the induction with the replay
  always @* begin
    if (!first) begin
      assert (legal);
      if (open) begin
        assert (owed != '0 && have + owed == size);
      end else begin
        assert (owed == '0);
      end
    end
  end

  // Relate the ready and claimed flags to the window
  logic sample_in_flight;
  logic descriptor_in_flight;

  assign sample_in_flight = flight_sample[0] || flight_sample[1] || flight_sample[2];
  assign descriptor_in_flight = flight_descriptor[0] || flight_descriptor[1] || flight_descriptor[2];

  always @* begin
    if (!first) begin
      if (from_lane_ready) begin
        assert (state == 2'd0);
      end
      if (watched_ready && !u_dispatch.claimed[watch]) begin
        assert (state == 2'd0 && !sample_in_flight && !descriptor_in_flight && owed == '0);
      end
      if (watched_ready && u_dispatch.claimed[watch]) begin
        assert (state != 2'd0 || descriptor_in_flight);
      end
      if (u_dispatch.descriptor_go && !u_dispatch.cut) begin
        assert (u_dispatch.free[u_dispatch.target]);
      end
    end
  end

  // Keep the dispatch order of the lanes sent a descriptor total
  logic [LANES-1:0] earlier [LANES];

  assign earlier = u_dispatch.earlier;

  always @* begin
    if (!first) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!earlier[lane][lane]);
        if (seen[lane]) begin
          assert (sent[lane]);
        end
        for (int other = 0; other < LANES; other++) begin
          if (lane != other && sent[lane] && sent[other]) begin
            assert (earlier[lane][other] != earlier[other][lane]);
          end
          for (int third = 0; third < LANES; third++) begin
            if (sent[lane] && sent[other] && sent[third] && earlier[lane][other] && earlier[other][third]) begin
              assert (earlier[lane][third]);
            end
          end
        end
      end
    end
  end

endmodule
