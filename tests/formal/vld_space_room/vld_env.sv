// Each lemma output is driven by its invariant in the copy built with CHECKED
// set and by a constant 1 in the other copy, so the equivalence of the two
// copies asserts the invariant. CHECKED is set on the release RTL.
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
  output logic        settled_room,
  output logic        idle_between_passes,
  output logic        codes_while_waiting,
  output logic        scan_items_only
);

  localparam logic [4:0] S_PASS2 = 5'd5;
  localparam logic [4:0] S_PASS2_WAIT = 5'd6;
  localparam logic [4:0] S_PASS2_END = 5'd7;
  localparam logic [4:0] S_PASS3 = 5'd8;
  localparam logic [4:0] S_PASS3_ISSUE = 5'd9;
  localparam logic [4:0] S_PASS3_WAIT = 5'd10;
  localparam logic [4:0] S_SEGMENT = 5'd11;
  localparam logic [4:0] S_MB = 5'd12;
  localparam logic [4:0] S_BLOCK = 5'd13;
  localparam logic [4:0] S_BLOCK_ISSUE = 5'd14;

  localparam logic [2:0] ITEM_CODES = 3'd1;
  localparam logic [2:0] ITEM_SEGMENT = 3'd2;
  localparam logic [2:0] ITEM_MB = 3'd3;
  localparam logic [2:0] ITEM_BLOCK = 3'd4;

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

  function automatic logic scan_kind(input logic [2:0] kind);
    return kind == ITEM_SEGMENT || kind == ITEM_MB || kind == ITEM_BLOCK;
  endfunction

  logic [4:0] state;
  logic       decoder_idle;
  logic       codes_in_flight;
  logic       scan_in_flight;

  assign state = u_vld.state;

  // no item requested, queued, active or reporting
  assign decoder_idle = !u_vld.item_active && u_vld.next_count == 2'd0 && !u_vld.item_request &&
                        !u_vld.result_valid;

  // every item requested, queued or active is of the given kinds
  assign codes_in_flight = (!u_vld.item_request || u_vld.request_kind == ITEM_CODES) &&
                           (u_vld.next_count == 2'd0 || u_vld.next_kind[0] == ITEM_CODES) &&
                           (u_vld.next_count < 2'd2 || u_vld.next_kind[1] == ITEM_CODES) &&
                           (!u_vld.item_active || u_vld.item_kind == ITEM_CODES);
  assign scan_in_flight = (!u_vld.item_request || scan_kind(u_vld.request_kind)) &&
                          (u_vld.next_count == 2'd0 || scan_kind(u_vld.next_kind[0])) &&
                          (u_vld.next_count < 2'd2 || scan_kind(u_vld.next_kind[1])) &&
                          (!u_vld.item_active || scan_kind(u_vld.item_kind));

  // space_room holds its S_BLOCK value until the block is issued
  assign settled_room = !CHECKED || state != S_BLOCK_ISSUE ||
                        u_vld.space_room == u_vld.mb_space - u_vld.mb_cursor;

  // pass 2 starts with a flush, and each pass 2 or pass 3 result flushes the decoder
  assign idle_between_passes = !CHECKED ||
                               (state == S_PASS2 ? decoder_idle || u_vld.segment_flush :
                                state == S_PASS2_END || state == S_PASS3 || state == S_PASS3_ISSUE ?
                                decoder_idle : 1'b1);
  assign codes_while_waiting = !CHECKED || !(state == S_PASS2_WAIT || state == S_PASS3_WAIT) ||
                               codes_in_flight && (!u_vld.result_valid || u_vld.result_flush);

  // the second scan never flushes, so the walker leaves G_IDLE in the cycle after each request
  assign scan_items_only = !CHECKED ||
                           !(state == S_SEGMENT || state == S_MB || state == S_BLOCK || state == S_BLOCK_ISSUE) ||
                           scan_in_flight && !u_vld.result_valid && !u_vld.segment_flush;

endmodule
