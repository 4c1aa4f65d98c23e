// Multiplier products after a reset
module proof (
  input logic        any_rst_n,
  input logic [16:0] any_a,
  input logic [15:0] any_b
);

  logic clk;
  logic started;

  formal_clock u_clock (
    .clk(clk),
    .started(started)
  );

  // Hold reset through the first cycle
  logic rst_n;

  assign rst_n = any_rst_n & started;

  // Pair each width that the lane instantiates
  for (genvar width = 16; width <= 17; width++) begin : g_width
    logic signed [width+7:0] high;
    logic signed [width+8:0] low;
    logic                    cleared;

    lane_multiply #(
      .WIDTH(width)
    ) multiply (
      .clk(clk),
      .rst_n(rst_n),
      .a(any_a[width-1:0]),
      .b(any_b),
      .partial_high(high),
      .partial_low(low)
    );

    // Mark a reset since the last edge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cleared <= 1'b1;
      end else begin
        cleared <= 1'b0;
      end
    end

    always @* begin
      if (cleared) begin
        assert (high == 0 && low == 0);
      end
    end
  end

endmodule
