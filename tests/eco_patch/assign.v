module top(clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire q1;
  assign y = a;
  sg13g2_dfrbpq_1 \u.first$_DFF_PN0_  (.CLK(clk), .RESET_B(rst_n), .D(b), .Q(q1));
endmodule
