// Changed netlist of the ECO port case: register s now takes a and the value of output y
module eco_port (clk, a, y, z);
  input clk;
  input a;
  output y;
  output z;
  wire q_r;
  wire q_s;
  wire d_s;
  sg13g2_dfrbpq_1 r (.CLK(clk), .D(a), .RESET_B(1'b1), .Q(q_r));
  sg13g2_buf_1 out_y (.A(q_r), .X(y));
  sg13g2_and2_1 g (.A(a), .B(q_r), .X(d_s));
  sg13g2_dfrbpq_1 s (.CLK(clk), .D(d_s), .RESET_B(1'b1), .Q(q_s));
  sg13g2_buf_1 out_z (.A(q_s), .X(z));
endmodule
