// Dispatcher against its mutant
module proof
  import mud_pkg::*;
(
  input logic                      clk,
  input logic                      rst_n,
  input logic                      win_valid,
  input logic                      win_first,
  input logic [63:0]               win_data,
  input logic [CHANNELS*20-1:0]    frequencies,
  input logic [LANES-1:0]          lane_enable,
  input logic [LANES-1:0]          lane_ready,
  input logic [LANES-1:0]          lane_busy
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

  // Top reset synchronizer, functional mode
  logic clk_rst_n;

  mud_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst_n_out(clk_rst_n)
  );

  // Dispatchers, with the lanes' status free. Revision 2's lane_enable port
  // is connected by .* to the free input of that name, so that the same
  // harness runs at both grades.
  logic             gold_win_ready;
  logic [LANES-1:0] gold_lane_valid;
  logic             gold_lane_first;
  logic [63:0]      gold_lane_data;
  logic             gold_dispatch_valid;
  logic [2:0]       gold_dispatch_slot;
  logic             mutant_win_ready;
  logic [LANES-1:0] mutant_lane_valid;
  logic             mutant_lane_first;
  logic [63:0]      mutant_lane_data;
  logic             mutant_dispatch_valid;
  logic [2:0]       mutant_dispatch_slot;

  mud_dispatch gold (
    .clk(clk),
    .rst_n(clk_rst_n),
    .win_valid(win_valid),
    .win_first(win_first),
    .win_data(win_data),
    .win_ready(gold_win_ready),
    .chan_freq(chan_freq),
    .lane_ready(lane_ready),
    .lane_busy(lane_busy),
    .lane_valid(gold_lane_valid),
    .lane_first(gold_lane_first),
    .lane_data(gold_lane_data),
    .dispatch_valid(gold_dispatch_valid),
    .dispatch_slot(gold_dispatch_slot),
    .*
  );

  mud_dispatch_mutant mutant (
    .clk(clk),
    .rst_n(clk_rst_n),
    .win_valid(win_valid),
    .win_first(win_first),
    .win_data(win_data),
    .win_ready(mutant_win_ready),
    .chan_freq(chan_freq),
    .lane_ready(lane_ready),
    .lane_busy(lane_busy),
    .lane_valid(mutant_lane_valid),
    .lane_first(mutant_lane_first),
    .lane_data(mutant_lane_data),
    .dispatch_valid(mutant_dispatch_valid),
    .dispatch_slot(mutant_dispatch_slot),
    .*
  );

  // Compare the outputs. The beat flag and data count only where a lane
  // takes them, which intake_first.sby shows for the lane's intake.
  always_comb begin
    if (started) begin
      assert (gold_win_ready == mutant_win_ready);
      assert (gold_lane_valid == mutant_lane_valid);
      assert (gold_dispatch_valid == mutant_dispatch_valid);
      assert (gold_dispatch_slot == mutant_dispatch_slot);
      assert (!(|gold_lane_valid) || gold_lane_first == mutant_lane_first);
      assert (!(|gold_lane_valid) || gold_lane_data == mutant_lane_data);
    end
  end

endmodule
