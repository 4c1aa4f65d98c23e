// Two multipliers fed alike, 17-bit operand
module proof (
  input logic        clk,
  input logic        rst_n,
  input logic [16:0] first_a,
  input logic [15:0] first_b,
  input logic [16:0] second_a,
  input logic [15:0] second_b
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

  logic signed [24:0] first_high;
  logic signed [25:0] first_low;
  logic signed [24:0] second_high;
  logic signed [25:0] second_low;

  lane_multiply #(
    .WIDTH(17)
  ) first_multiply (
    .clk(clk),
    .rst_n(rst_n),
    .a(first_a),
    .b(first_b),
    .partial_high(first_high),
    .partial_low(first_low)
  );

  lane_multiply #(
    .WIDTH(17)
  ) second_multiply (
    .clk(clk),
    .rst_n(rst_n),
    .a(second_a),
    .b(second_b),
    .partial_high(second_high),
    .partial_low(second_low)
  );

  // Mark equal operands at the last edge
  logic same;

  always_ff @(posedge clk) begin
    same <= (first_a == second_a) && (first_b == second_b);
  end

  always @* begin
    if (same) begin
      assert (first_high == second_high && first_low == second_low);
    end
  end

endmodule
