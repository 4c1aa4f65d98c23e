// Signed multiplier, split over two pipeline stages
module lane_multiply #(
  parameter int WIDTH = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic signed [WIDTH-1:0]  a,
  input  logic signed [15:0]       b,
  output logic signed [WIDTH+7:0]  partial_high,
  output logic signed [WIDTH+8:0]  partial_low
);

  // Register a*b[15:8] and a*b[7:0] apart; the product is (high << 8) + low
  logic signed [7:0] b_high;
  logic signed [8:0] b_low;

  assign b_high = b[15:8];
  assign b_low = {1'b0, b[7:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_high <= '0;
      partial_low <= '0;
    end else begin
      partial_high <= a * b_high;
      partial_low <= a * b_low;
    end
  end

endmodule
