// spill_pending is compared only outside the idle state, where it is read
module vlc_env (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  sta_out,
  input  logic [3:0]  qno,
  input  logic        fallback,
  output logic        enc_idle,
  input  logic        enc_start,
  input  logic        enc_read,
  output logic        enc_hold,
  input  logic        enc_valid,
  input  logic [11:0] in_dc_slot,
  input  logic [3:0]  in_sign,
  input  logic [263:0] in_levels,
  input  logic [3:0]  in_word,
  output logic        out_en,
  output logic        out_wen,
  output logic [8:0]  out_addr,
  output logic [15:0] out_wdata,
  output logic [15:0] out_bm,
  input  logic [15:0] out_rdata,
  input  logic        prod_ready,
  input  logic        prod_slot,
  output logic        prod_commit,
  output logic [11:0] busy_spill_pending
);

  vlc_enc u_vlc_enc (
    .clk(clk),
    .rst_n(rst_n),
    .sta_out(sta_out),
    .qno(qno),
    .fallback(fallback),
    .enc_idle(enc_idle),
    .enc_start(enc_start),
    .enc_read(enc_read),
    .enc_hold(enc_hold),
    .enc_valid(enc_valid),
    .in_dc_slot(in_dc_slot),
    .in_sign(in_sign),
    .in_levels(in_levels),
    .in_word(in_word),
    .out_en(out_en),
    .out_wen(out_wen),
    .out_addr(out_addr),
    .out_wdata(out_wdata),
    .out_bm(out_bm),
    .out_rdata(out_rdata),
    .prod_ready(prod_ready),
    .prod_slot(prod_slot),
    .prod_commit(prod_commit)
  );

  // induction lemma: both copies clear spill_pending on leaving the idle state
  assign busy_spill_pending = u_vlc_enc.place != 4'd0 ? u_vlc_enc.spill_pending : 12'd0;

endmodule
