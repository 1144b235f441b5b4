// port lists of the kit cells in the parts of the core that the proof leaves out, with no contents

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [15:0] A_DIN,
  input [15:0] A_BM,
  input A_DLY,
  input A_BIST_CLK,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [15:0] A_BIST_DIN,
  input [15:0] A_BIST_BM,
  input A_BIST_EN,
  output [15:0] A_DOUT,
  input B_CLK,
  input B_MEN,
  input B_WEN,
  input B_REN,
  input [7:0] B_ADDR,
  input [15:0] B_DIN,
  input [15:0] B_BM,
  input B_DLY,
  input B_BIST_CLK,
  input B_BIST_MEN,
  input B_BIST_WEN,
  input B_BIST_REN,
  input [7:0] B_BIST_ADDR,
  input [15:0] B_BIST_DIN,
  input [15:0] B_BIST_BM,
  input B_BIST_EN,
  output [15:0] B_DOUT
);
endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [31:0] A_DIN,
  input [31:0] A_BM,
  input A_DLY,
  input A_BIST_CLK,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN,
  input [31:0] A_BIST_BM,
  input A_BIST_EN,
  output [31:0] A_DOUT,
  input B_CLK,
  input B_MEN,
  input B_WEN,
  input B_REN,
  input [7:0] B_ADDR,
  input [31:0] B_DIN,
  input [31:0] B_BM,
  input B_DLY,
  input B_BIST_CLK,
  input B_BIST_MEN,
  input B_BIST_WEN,
  input B_BIST_REN,
  input [7:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN,
  input [31:0] B_BIST_BM,
  input B_BIST_EN,
  output [31:0] B_DOUT
);
endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [8:0] A_ADDR,
  input [63:0] A_DIN,
  input [63:0] A_BM,
  input A_DLY,
  input A_BIST_CLK,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [8:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN,
  input [63:0] A_BIST_BM,
  input A_BIST_EN,
  output [63:0] A_DOUT
);
endmodule

module sg13g2_slgcp_1 (
  input CLK,
  input GATE,
  input SCE,
  output GCLK
);
endmodule

module sg13g2_mux2_1 (
  input A0,
  input A1,
  input S,
  output X
);
endmodule

module sg13g2_or2_1 (
  input A,
  input B,
  output X
);
endmodule
