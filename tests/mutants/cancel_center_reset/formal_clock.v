// Clock for the mutant proofs
module formal_clock (
  output reg clk,
  output reg started
);

  initial clk = 1'b0;
  initial started = 1'b0;

  // Toggle the clock on every solver step; started rises after the first rising edge
  always @($global_clock) begin
    clk <= !clk;
    if (clk) begin
      started <= 1'b1;
    end
  end

endmodule
