// Routed netlist of the ECO port case: register r drives output y through its port buffer,
// and register s takes input a
module eco_port (clk, a, y, z);
  input clk;
  input a;
  output y;
  output z;
  wire q_r;
  wire q_s;
  sg13g2_dfrbpq_1 r (.CLK(clk), .D(a), .RESET_B(1'b1), .Q(q_r));
  sg13g2_buf_1 out_y (.A(q_r), .X(y));
  sg13g2_dfrbpq_1 s (.CLK(clk), .D(a), .RESET_B(1'b1), .Q(q_s));
  sg13g2_buf_1 out_z (.A(q_s), .X(z));
endmodule
