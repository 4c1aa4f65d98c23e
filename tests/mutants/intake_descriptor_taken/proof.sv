// Window intake against its mutant, with the descriptors that the dispatcher sends
module proof (
  input logic        clk,
  input logic        rst_n,
  input logic        beat_valid,
  input logic        beat_first,
  input logic [63:0] beat_data,
  input logic        window_take,
  input logic        window_read_done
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

  // Outputs of the intake
  typedef struct packed {
    logic        win_ready;
    logic        window_full;
    logic [63:0] descriptor;
    logic        mem_en;
    logic [8:0]  mem_addr;
    logic [63:0] mem_wdata;
  } outputs_t;

  outputs_t reference_out;
  outputs_t mutant_out;

  lane_intake reference (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .window_take(window_take),
    .window_read_done(window_read_done),
    .win_ready(reference_out.win_ready),
    .window_full(reference_out.window_full),
    .descriptor(reference_out.descriptor),
    .mem_en(reference_out.mem_en),
    .mem_addr(reference_out.mem_addr),
    .mem_wdata(reference_out.mem_wdata)
  );

  lane_intake_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .beat_valid(beat_valid),
    .beat_first(beat_first),
    .beat_data(beat_data),
    .window_take(window_take),
    .window_read_done(window_read_done),
    .win_ready(mutant_out.win_ready),
    .window_full(mutant_out.window_full),
    .descriptor(mutant_out.descriptor),
    .mem_en(mutant_out.mem_en),
    .mem_addr(mutant_out.mem_addr),
    .mem_wdata(mutant_out.mem_wdata)
  );

  // A descriptor finds the window memory empty or filling, as
  // intake_beat_state proves behind the dispatcher
  logic [1:0] state;

  assign state = 2'(reference.state);

  always @* begin
    if (!first && beat_valid && beat_first) begin
      assume (state == 2'd0 || state == 2'd1);
    end
  end

  // Compare every output after the first step
  always @* begin
    if (!first) begin
      assert (reference_out == mutant_out);
    end
  end

endmodule
