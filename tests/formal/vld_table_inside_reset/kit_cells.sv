module sg13g2_slgcp_1 (
  input CLK,
  input GATE,
  input SCE,
  output GCLK
);
endmodule
