// Lane intake against its mutant
module proof (
  input logic        clk,
  input logic        rst_n,
  input logic        beat_valid,
  input logic        beat_first,
  input logic [63:0] beat_data,
  input logic        window_take,
  input logic        window_read_done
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

  localparam int OUTPUTS = 1 + 1 + 64 + 1 + 9 + 64;

  logic [OUTPUTS-1:0] gold_outputs;
  logic [OUTPUTS-1:0] mutant_outputs;

  lane_intake gold (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .window_take(window_take),
    .window_read_done(window_read_done),
    .win_ready(gold_outputs[0]),
    .window_full(gold_outputs[1]),
    .descriptor(gold_outputs[65:2]),
    .mem_en(gold_outputs[66]),
    .mem_addr(gold_outputs[75:67]),
    .mem_wdata(gold_outputs[139:76])
  );

  lane_intake_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .window_take(window_take),
    .window_read_done(window_read_done),
    .win_ready(mutant_outputs[0]),
    .window_full(mutant_outputs[1]),
    .descriptor(mutant_outputs[65:2]),
    .mem_en(mutant_outputs[66]),
    .mem_addr(mutant_outputs[75:67]),
    .mem_wdata(mutant_outputs[139:76])
  );

  // A descriptor finds the window memory empty or filling, as
  // descriptor_free.sby proves for the intakes behind the dispatcher
  always_comb begin
    if (started && beat_valid && beat_first) begin
      assume (2'(gold.state) <= 2'd1);
    end
  end

  // Compare every output after the first cycle
  always_comb begin
    if (started) begin
      assert (gold_outputs == mutant_outputs);
    end
  end

endmodule
