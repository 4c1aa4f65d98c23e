// Intake ignores the descriptor flag and data without beat_valid
module intake_first (
  input logic        clk,
  input logic        rst_n,
  input logic        beat_valid,
  input logic        first_gold,
  input logic        first_other,
  input logic [63:0] data_gold,
  input logic [63:0] data_other,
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

  // Let the flag and data of the copies differ only while beat_valid is low
  always_comb begin
    if (beat_valid) begin
      assume (first_gold == first_other && data_gold == data_other);
    end
  end

  localparam int OUTPUTS = 1 + 1 + 64 + 1 + 9 + 64;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic        win_ready;
    logic        window_full;
    logic [63:0] descriptor;
    logic        mem_en;
    logic [8:0]  mem_addr;
    logic [63:0] mem_wdata;

    lane_intake u_intake (
      .clk(clk),
      .rst_n(rst_n),
      .beat_valid(beat_valid),
      .beat_first(copy == 0 ? first_gold : first_other),
      .beat_data(copy == 0 ? data_gold : data_other),
      .window_take(window_take),
      .window_read_done(window_read_done),
      .win_ready(win_ready),
      .window_full(window_full),
      .descriptor(descriptor),
      .mem_en(mem_en),
      .mem_addr(mem_addr),
      .mem_wdata(mem_wdata)
    );

    logic [OUTPUTS-1:0] outputs;

    assign outputs = {win_ready, window_full, descriptor, mem_en, mem_addr, mem_wdata};
  end

  // Compare the copies
  always_comb begin
    if (started) begin
      assert (g_copy[0].outputs == g_copy[1].outputs);
    end
  end

endmodule
