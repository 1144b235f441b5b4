// stand-in for the kit's 512x16 macro with the output register of its port A model
// both copies write the same words, so the array read is a free input that they share
module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input  wire         A_CLK,
  input  wire         A_MEN,
  input  wire         A_WEN,
  input  wire         A_REN,
  input  wire  [8:0]  A_ADDR,
  input  wire  [15:0] A_DIN,
  input  wire         A_DLY,
  output logic [15:0] A_DOUT,
  input  wire  [15:0] A_BM,
  input  wire         A_BIST_CLK,
  input  wire         A_BIST_EN,
  input  wire         A_BIST_MEN,
  input  wire         A_BIST_WEN,
  input  wire         A_BIST_REN,
  input  wire  [8:0]  A_BIST_ADDR,
  input  wire  [15:0] A_BIST_DIN,
  input  wire  [15:0] A_BIST_BM,
  input  wire         B_CLK,
  input  wire         B_MEN,
  input  wire         B_WEN,
  input  wire         B_REN,
  input  wire  [8:0]  B_ADDR,
  input  wire  [15:0] B_DIN,
  input  wire         B_DLY,
  output logic [15:0] B_DOUT,
  input  wire  [15:0] B_BM,
  input  wire         B_BIST_CLK,
  input  wire         B_BIST_EN,
  input  wire         B_BIST_MEN,
  input  wire         B_BIST_WEN,
  input  wire         B_BIST_REN,
  input  wire  [8:0]  B_BIST_ADDR,
  input  wire  [15:0] B_BIST_DIN,
  input  wire  [15:0] B_BIST_BM,
  input  wire  [15:0] A_ARRAY_WORD,
  input  wire  [15:0] B_ARRAY_WORD
);

  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [15:0] a_din;
  logic [15:0] a_bm;
  logic [15:0] a_dout;

  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  // a write with the read enable high also loads the written word
  always_ff @(posedge A_CLK) begin
    if (a_men && a_wen) begin
      if (a_ren) begin
        a_dout <= (A_ARRAY_WORD & ~a_bm) | (a_din & a_bm);
      end
    end else if (a_men && a_ren) begin
      a_dout <= A_ARRAY_WORD;
    end
  end

  assign A_DOUT = a_dout;
  assign B_DOUT = B_ARRAY_WORD;

endmodule
