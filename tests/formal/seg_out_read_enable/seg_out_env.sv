// the core with every other unit left out as a black box, so their outputs are free inputs of both copies
module seg_out_env (
  output logic        enc_idle,
  output logic        enc_hold,
  output logic        out_en,
  output logic        out_wen,
  output logic [8:0]  out_addr,
  output logic [15:0] out_wdata,
  output logic [15:0] out_bm,
  output logic        prod_commit,
  output logic [15:0] read_dout,
  output logic [15:0] read_rdata
);

  dvt_core u_core ();

  assign enc_idle = u_core.u_vlc_enc.enc_idle;
  assign enc_hold = u_core.u_vlc_enc.enc_hold;
  assign out_en = u_core.u_vlc_enc.out_en;
  assign out_wen = u_core.u_vlc_enc.out_wen;
  assign out_addr = u_core.u_vlc_enc.out_addr;
  assign out_wdata = u_core.u_vlc_enc.out_wdata;
  assign out_bm = u_core.u_vlc_enc.out_bm;
  assign prod_commit = u_core.u_vlc_enc.prod_commit;

  // induction lemmas: the copies agree on the port A word in the two cycles after a spill read
  assign read_dout = u_core.u_vlc_enc.flight_valid[1] ? u_core.u_seg_out.a_dout : 16'd0;
  assign read_rdata = u_core.u_vlc_enc.flight_valid[2] ? u_core.seg_out_a_rdata : 16'd0;

endmodule
