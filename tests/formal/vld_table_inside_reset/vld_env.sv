// A lemma output carries its invariant in the tree's copy, built with CHECKED,
// and a constant 1 in the mutated copy, so matching the two asserts it.
module vld_env #(
  parameter bit CHECKED = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cons_valid,
  input  logic        cons_slot,
  output logic        cons_release,
  output logic        seg_rd_en,
  output logic [8:0]  seg_rd_addr,
  input  logic [15:0] seg_rdata,
  output logic        fifo_wr_en,
  output logic [15:0] fifo_wr_data,
  input  logic        fifo_wr_full,
  input  logic        cfg_decode_en,
  output logic        err,
  output logic        written_inside,
  output logic        sequencer_before,
  output logic        walker_before
);

  localparam logic [4:0] S_IDLE = 5'd0;
  localparam logic [4:0] S_INFO = 5'd1;
  localparam logic [4:0] S_INFO_WAIT = 5'd2;
  localparam logic [4:0] S_PASS1 = 5'd3;
  localparam logic [4:0] S_PASS2 = 5'd5;
  localparam logic [4:0] S_PASS2_WAIT = 5'd6;
  localparam logic [4:0] S_PASS2_END = 5'd7;
  localparam logic [4:0] S_RELEASE = 5'd16;
  localparam logic [4:0] S_SETTLE = 5'd17;

  localparam logic [2:0] G_SPACE_TAKE = 3'd5;

  vld u_vld (
    .clk(clk),
    .rst_n(rst_n),
    .cons_valid(cons_valid),
    .cons_slot(cons_slot),
    .cons_release(cons_release),
    .seg_rd_en(seg_rd_en),
    .seg_rd_addr(seg_rd_addr),
    .seg_rdata(seg_rdata),
    .fifo_wr_en(fifo_wr_en),
    .fifo_wr_data(fifo_wr_data),
    .fifo_wr_full(fifo_wr_full),
    .cfg_decode_en(cfg_decode_en),
    .test_mode(1'b0),
    .err(err)
  );

  // entry (1, 5) written since the last reset
  logic written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else if (u_vld.u_table.g_mb[1].g_block[5].entry_write) begin
      written <= 1'b1;
    end
  end

  logic [4:0] state;

  assign state = u_vld.state;

  // the flag is compared once written, where both copies load it alike
  assign written_inside = written & u_vld.u_table.g_mb[1].g_block[5].entry_inside;

  // until then the sequencer is before the end of pass 1 of macroblock 1
  assign sequencer_before = !CHECKED || written ||
                            u_vld.mb == 3'd0 && (state == S_IDLE || state == S_INFO || state == S_INFO_WAIT ||
                            state == S_PASS1 || state == S_PASS2 || state == S_PASS2_WAIT || state == S_PASS2_END ||
                            state == S_RELEASE || state == S_SETTLE) ||
                            u_vld.mb == 3'd1 && state == S_PASS1;

  // and the walker has only walked macroblock 0, with no segment space
  assign walker_before = !CHECKED || written ||
                         u_vld.walk_mb == 3'd0 && u_vld.request_mb == 3'd0 && u_vld.request_segment_length == 12'd0 &&
                         u_vld.walk_segment_left == 12'd0 && u_vld.walk_state != G_SPACE_TAKE;

endmodule
