// Values of the previous solver step
module step_history (
  input      clk,
  input      rst_n,
  input      value,
  output reg previous_clk,
  output reg previous_rst_n,
  output reg previous_value
);

  initial previous_clk = 1'b0;
  initial previous_rst_n = 1'b0;
  initial previous_value = 1'b0;

  always @($global_clock) begin
    previous_clk <= clk;
    previous_rst_n <= rst_n;
    previous_value <= value;
  end

endmodule
