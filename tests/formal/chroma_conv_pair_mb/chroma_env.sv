// mb is compared only outside the idle phase, where it is read
module chroma_env (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        pair_valid,
  input  logic        pair_slot,
  input  logic        pair_half,
  input  logic        pair_edge,
  input  logic [2:0]  pair_mb,
  input  logic [3:0]  pair_modes,
  input  logic [7:0]  pair_classes,
  output logic        pair_release,
  output logic        chroma_en,
  output logic        chroma_wen,
  output logic [7:0]  chroma_addr,
  output logic [31:0] chroma_wdata,
  output logic [31:0] chroma_bm,
  input  logic [31:0] chroma_rdata,
  output logic        chroma_a_rd_en,
  output logic [7:0]  chroma_a_rd_addr,
  input  logic        chroma_a_busy,
  input  logic [31:0] chroma_a_rdata,
  output logic        fill_wr_req,
  output logic        fill_rd,
  input  logic        fill_wr_grant,
  output logic [8:0]  fill_wr_addr,
  output logic [63:0] fill_wr_data,
  input  logic [63:0] fill_rdata,
  output logic        chroma_done,
  output logic [2:0]  busy_mb
);

  chroma_conv u_chroma_conv (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .pair_valid(pair_valid),
    .pair_slot(pair_slot),
    .pair_half(pair_half),
    .pair_edge(pair_edge),
    .pair_mb(pair_mb),
    .pair_modes(pair_modes),
    .pair_classes(pair_classes),
    .pair_release(pair_release),
    .chroma_en(chroma_en),
    .chroma_wen(chroma_wen),
    .chroma_addr(chroma_addr),
    .chroma_wdata(chroma_wdata),
    .chroma_bm(chroma_bm),
    .chroma_rdata(chroma_rdata),
    .chroma_a_rd_en(chroma_a_rd_en),
    .chroma_a_rd_addr(chroma_a_rd_addr),
    .chroma_a_busy(chroma_a_busy),
    .chroma_a_rdata(chroma_a_rdata),
    .fill_wr_req(fill_wr_req),
    .fill_rd(fill_rd),
    .fill_wr_grant(fill_wr_grant),
    .fill_wr_addr(fill_wr_addr),
    .fill_wr_data(fill_wr_data),
    .fill_rdata(fill_rdata),
    .chroma_done(chroma_done)
  );

  // induction lemma: both copies load mb on leaving the idle phase
  assign busy_mb = u_chroma_conv.phase != 3'd0 ? u_chroma_conv.mb : 3'd0;

endmodule
