module vld (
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
  input  logic        test_mode,
  output logic        err
);

  import dv_tables_pkg::*;

  // item kinds
  localparam logic [2:0] ITEM_INFO = 3'd0;
  localparam logic [2:0] ITEM_CODES = 3'd1;
  localparam logic [2:0] ITEM_SEGMENT = 3'd2;
  localparam logic [2:0] ITEM_MB = 3'd3;
  localparam logic [2:0] ITEM_BLOCK = 3'd4;
  localparam logic [2:0] ITEM_AREA = 3'd5;

  // sequencer states
  localparam logic [4:0] S_IDLE = 5'd0;
  localparam logic [4:0] S_INFO = 5'd1;
  localparam logic [4:0] S_INFO_WAIT = 5'd2;
  localparam logic [4:0] S_PASS1 = 5'd3;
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
  localparam logic [4:0] S_DRAIN = 5'd15;
  localparam logic [4:0] S_RELEASE = 5'd16;
  localparam logic [4:0] S_SETTLE = 5'd17;

  // fragment walker states
  localparam logic [2:0] G_IDLE = 3'd0;
  localparam logic [2:0] G_AREA = 3'd1;
  localparam logic [2:0] G_WALK = 3'd2;
  localparam logic [2:0] G_SPACE = 3'd4;
  localparam logic [2:0] G_SPACE_TAKE = 3'd5;
  localparam logic [2:0] G_PAD = 3'd6;

  localparam logic [2:0] BUFFER_DEPTH = 3'd6;

  function automatic logic [11:0] ac_start(input logic [2:0] mb_index, input logic [2:0] block_index);
    logic [11:0] base;
    logic [11:0] offset;
    base = {mb_index, 9'd0} + {2'b00, mb_index, 7'd0};
    case (block_index)
      3'd0: offset = 12'd44;
      3'd1: offset = 12'd156;
      3'd2: offset = 12'd268;
      3'd3: offset = 12'd380;
      3'd4: offset = 12'd492;
      default: offset = 12'd572;
    endcase
    return base + offset;
  endfunction

  function automatic logic [6:0] ac_length(input logic [2:0] block_index);
    logic [6:0] result;
    if (block_index > 3'd3) begin
      result = 7'(CHROMA_AREA_BITS);
    end else begin
      result = 7'(LUMA_AREA_BITS);
    end
    return result;
  endfunction

  function automatic logic [2:0] first_open(input logic [5:0] open_blocks, input logic [2:0] from);
    logic [2:0] result;
    result = 3'd6;
    for (int j = 5; j >= 0; j--) begin
      if (open_blocks[j] && 3'(j) >= from) begin
        result = 3'(j);
      end
    end
    return result;
  endfunction

  // block table: stream bits used by each block, and the free space of each macroblock
  logic        space_length_write;
  logic [9:0]  space_length_data;
  logic [9:0]  space_length_gain;
  logic        space_start_write;
  logic [4:0]  space_failed;
  logic [11:0] segment_space;

  // sequencer
  logic [4:0]  state;
  logic        slot;
  logic [2:0]  mb;
  logic [2:0]  block;
  logic [2:0]  issue_block;
  logic [6:0]  issue_length;
  logic [11:0] issue_start;
  logic        first_pending;
  logic        failing_block;
  logic [9:0]  mb_cursor;
  logic [11:0] segment_cursor;
  logic [9:0]  over_area;
  logic        over_positive;
  logic [9:0]  space_room;
  logic        table_write;
  logic [11:0] table_data;
  logic        table_done_data;
  logic        table_inside_data;
  logic [5:0]  table_coefficient;
  logic [11:0] table_total;
  logic        table_done;
  logic [6:0]  block_length;
  logic [11:0] block_start;
  logic [9:0]  mb_space;
  logic [5:0]  mb_open;
  logic [5:0]  mb_done;
  logic [2:0]  next_open;
  logic [9:0]  mb_space_start;
  logic        mb_failed;
  logic [11:0] over_room;
  logic        over_fits;
  logic [9:0]  pass3_skip;
  logic [5:0]  resume_coefficient;

  // requests to the walker and the decoder
  logic        request;
  logic [11:0] request_area_start;
  logic [6:0]  request_area_length;
  logic [2:0]  request_mb;
  logic [9:0]  request_mb_skip;
  logic [9:0]  request_mb_length;
  logic [11:0] request_segment_skip;
  logic [11:0] request_segment_length;
  logic        request_pad;
  logic        item_request;
  logic [2:0]  request_kind;
  logic [11:0] request_length;
  logic        walker_ready;
  logic        item_room;
  logic        issue_ready;

  // fragment walker
  logic [2:0]  walk_state;
  logic [2:0]  walk_mb;
  logic [2:0]  walk_block;
  logic [11:0] walk_skip;
  logic [11:0] walk_left;
  logic        walk_in_segment;
  logic [11:0] walk_segment_left;
  logic [2:0]  space_mb;
  logic [11:0] space_skip;
  logic        walk_inside;
  logic [9:0]  space_mb_length;
  logic [9:0]  space_mb_start;
  logic        space_mb_failed;
  logic [6:0]  walk_total;
  logic [6:0]  walk_length;
  logic [6:0]  walk_free;
  logic        walk_fetch_done;
  logic        walk_done;
  logic        walk_stall;
  logic        walk_fetch;
  logic        fragment_valid;
  logic        fragment_used;
  logic [6:0]  fragment_free;
  logic [11:0] fragment_base;
  logic        fragment_skipped;
  logic        fragment_cut;
  logic        fragment_take;
  logic        fragment_last;
  logic [11:0] space_tail;
  logic [11:0] space_after_skip;
  logic        space_skipped;
  logic        space_last;

  // fragment queue
  logic        command_push;
  logic [11:0] command_start;
  logic [6:0]  command_length;
  logic        command_pad;
  logic [1:0]  command_count;
  logic [11:0] head_start;
  logic [6:0]  head_length;
  logic        head_pad;
  logic [11:0] tail_start;
  logic [6:0]  tail_length;
  logic        tail_pad;
  logic        command_room;
  logic        command_pop;

  // word gather
  logic        issue;
  logic [4:0]  word_room;
  logic [4:0]  issue_bits;
  logic        stage0_valid;
  logic        stage0_pad;
  logic [3:0]  stage0_offset;
  logic [4:0]  stage0_bits;
  logic        stage1_valid;
  logic        stage1_pad;
  logic [3:0]  stage1_offset;
  logic [4:0]  stage1_bits;
  logic        stage2_valid;
  logic        stage2_pad;
  logic [3:0]  stage2_offset;
  logic [4:0]  stage2_bits;
  logic [2:0]  in_flight;
  logic [15:0] residue;
  logic [3:0]  residue_bits;
  logic [3:0]  gather_turn;
  logic [15:0] turned;
  logic [15:0] lead_mask;
  logic [15:0] tail_mask;
  logic [15:0] merged_upper;
  logic [15:0] merged_lower;
  logic [4:0]  merged_bits;
  logic        push;
  logic [15:0] push_word;

  // word buffer and decoder
  logic [1:0]  queue_read;
  logic [1:0]  queue_write;
  logic [2:0]  queue_count;
  logic [15:0] queue_head;
  logic        queue_pop;
  logic        bypass;
  logic        queue_push;
  logic        word_write;
  logic [15:0] word0;
  logic [15:0] word1;
  logic        word0_valid;
  logic        word1_valid;
  logic [2:0]  buffer_count;
  logic [3:0]  position;
  logic [15:0] window;
  vlc_symbol_t symbol;
  logic        item_active;
  logic [2:0]  item_kind;
  logic [11:0] remain;
  logic [11:0] item_used;
  logic        dc_pending;
  logic [5:0]  coefficient;
  logic [5:0]  zero_run;
  logic [6:0]  coefficient_next;
  logic        block_full;
  logic        zero_code;
  logic        block_ended;
  logic        remain_exact;
  logic        draining;
  logic [2:0]  next_kind [2];
  logic [11:0] next_length [2];
  logic [1:0]  next_count;
  logic        next_valid;
  logic        load_next;
  logic        bits_ready;
  logic        output_stall;
  logic        step;
  logic [4:0]  step_bits;
  logic [4:0]  step_sum;
  logic        advance;
  logic        code_fits;
  logic        code_valid;
  logic        remain_short;
  logic        item_end;
  logic        emit;
  logic [15:0] emit_word;
  logic        report;
  logic        report_eob;
  logic        result_valid;
  logic        result_eob;
  logic [11:0] result_bits;
  logic [5:0]  result_coefficient;
  logic        flush;
  logic        result_flush;
  logic        segment_flush;
  logic [3:0]  dif_sequence;
  logic [4:0]  video_segment;
  logic        output_valid;
  logic [15:0] output_word;
  logic        output_free;
  logic        pending_valid;
  logic [15:0] pending_word;
  logic [5:0]  pending_run;
  logic        pending_ac;
  logic        pending_move;
  logic        decoder_error;

  // a scan-1 stream is thrown away as soon as its result is known, because
  // the rest of the gathered bits belong to no block.
  assign flush = (result_valid & result_flush) | segment_flush;

  // pass-2 outcome at both macroblocks
  always_comb begin
    mb_failed = 1'b0;
    space_mb_failed = 1'b0;
    for (int i = 0; i < 5; i++) begin
      if (mb == 3'(i)) begin
        mb_failed = space_failed[i];
      end
      if (space_mb == 3'(i)) begin
        space_mb_failed = space_failed[i];
      end
    end
  end

  // macroblock space writes
  // The first block of a macroblock starts the sum afresh, so no clear is needed at the segment start.
  assign space_length_gain = result_eob ? 10'(block_length) - result_bits[9:0] : 10'd0;
  assign space_length_data = ((block == 3'd0) ? 10'd0 : mb_space) + space_length_gain;
  assign space_length_write = (state == S_PASS1) & result_valid;
  assign space_start_write = ((state == S_PASS2_WAIT) & result_valid & ~result_eob) | ((state == S_PASS2_END) & ~mb_failed);

  vld_space u_space (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write_mb(mb),
    .length_write(space_length_write),
    .length_data(space_length_data),
    .start_write(space_start_write),
    .start_data(mb_cursor),
    .mb_length(mb_space),
    .mb_start(mb_space_start),
    .walk_mb(space_mb),
    .walk_length(space_mb_length),
    .walk_start(space_mb_start)
  );

  assign block_length = ac_length(block);
  assign block_start = ac_start(mb, block);
  assign issue_length = ac_length(issue_block);
  assign issue_start = ac_start(mb, issue_block);
  assign mb_open = ~mb_done;
  assign next_open = first_open(mb_open, block);
  assign walker_ready = (walk_state == G_IDLE) & ~request;
  assign next_valid = next_count != 2'd0;
  assign load_next = next_valid & (~item_active | (step & item_end));
  assign item_room = (next_count == 2'd0) | ((next_count == 2'd1) & ~item_request);
  assign issue_ready = walker_ready & item_room;

  assign pass3_skip = mb_space_start + (over_positive ? over_area[9:0] : 10'd0);

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      slot <= 1'b0;
      mb <= 3'd0;
      block <= 3'd0;
      issue_block <= 3'd0;
      first_pending <= 1'b0;
      failing_block <= 1'b0;
      mb_cursor <= 10'd0;
      segment_cursor <= 12'd0;
      segment_space <= 12'd0;
      over_area <= 10'd0;
      over_positive <= 1'b0;
      space_room <= 10'd0;
      over_room <= 12'd0;
      over_fits <= 1'b0;
      resume_coefficient <= 6'd0;
      cons_release <= 1'b0;
      segment_flush <= 1'b0;
      request <= 1'b0;
      request_area_start <= 12'd0;
      request_area_length <= 7'd0;
      request_mb <= 3'd0;
      request_mb_skip <= 10'd0;
      request_mb_length <= 10'd0;
      request_segment_skip <= 12'd0;
      request_segment_length <= 12'd0;
      request_pad <= 1'b0;
      item_request <= 1'b0;
      request_kind <= ITEM_INFO;
      request_length <= 12'd0;
      space_failed <= 5'd0;
    end else begin
      cons_release <= 1'b0;
      segment_flush <= 1'b0;
      request <= 1'b0;
      item_request <= 1'b0;

      case (state)
        S_IDLE: begin
          if (cons_valid) begin
            slot <= cons_slot;
            segment_flush <= 1'b1;
            mb <= 3'd0;
            block <= 3'd0;
            space_failed <= 5'd0;
            segment_space <= 12'd0;
            if (cfg_decode_en) begin
              state <= S_INFO;
            end else begin
              state <= S_RELEASE;
            end
          end
        end

        // segment identity from the IDs of the first block
        S_INFO: begin
          request <= 1'b1;
          request_area_start <= 12'd8;
          request_area_length <= 7'd16;
          request_mb_length <= 10'd0;
          request_segment_length <= 12'd0;
          request_pad <= 1'b1;
          item_request <= 1'b1;
          request_kind <= ITEM_INFO;
          request_length <= 12'd16;
          state <= S_INFO_WAIT;
        end

        S_INFO_WAIT: begin
          if (result_valid) begin
            issue_block <= 3'd0;
            state <= S_PASS1;
          end
        end

        // pass 1: the six areas of a macroblock go through back to back
        S_PASS1: begin
          if (issue_ready & (issue_block != 3'd6)) begin
            request <= 1'b1;
            request_area_start <= issue_start;
            request_area_length <= issue_length;
            request_mb_length <= 10'd0;
            request_segment_length <= 12'd0;
            request_pad <= issue_block == 3'd5;
            item_request <= 1'b1;
            request_kind <= ITEM_AREA;
            request_length <= 12'(issue_length);
            issue_block <= issue_block + 3'd1;
          end
          if (result_valid) begin
            if (block == 3'd5) begin
              block <= 3'd0;
              mb_cursor <= 10'd0;
              segment_flush <= 1'b1;
              state <= S_PASS2;
            end else begin
              block <= block + 3'd1;
            end
          end
        end

        // pass 2: unfinished blocks continue in the free space of their macroblock
        S_PASS2: begin
          if (mb_failed | (block == 3'd6)) begin
            state <= S_PASS2_END;
          end else if (table_done) begin
            block <= next_open;
          end else begin
            request <= 1'b1;
            request_area_start <= block_start + table_total;
            request_area_length <= block_length - table_total[6:0];
            request_mb <= mb;
            request_mb_skip <= mb_cursor;
            request_mb_length <= mb_space - mb_cursor;
            request_segment_length <= 12'd0;
            request_pad <= 1'b1;
            item_request <= 1'b1;
            request_kind <= ITEM_CODES;
            request_length <= 12'(block_length - table_total[6:0]) + 12'(mb_space - mb_cursor);
            resume_coefficient <= table_coefficient;
            state <= S_PASS2_WAIT;
          end
        end

        // the stream ends where the macroblock's space ends
        S_PASS2_WAIT: begin
          if (result_valid) begin
            if (result_eob) begin
              mb_cursor <= mb_space - request_length[9:0] + result_bits[9:0];
              block <= block + 3'd1;
              state <= S_PASS2;
            end else begin
              space_failed[mb] <= 1'b1;
              state <= S_PASS2_END;
            end
          end
        end

        S_PASS2_END: begin
          if (~mb_failed) begin
            segment_space <= segment_space + 12'(mb_space - mb_cursor);
          end
          block <= 3'd0;
          if (mb == 3'd4) begin
            mb <= 3'd0;
            segment_cursor <= 12'd0;
            first_pending <= 1'b1;
            state <= S_PASS3;
          end else begin
            mb <= mb + 3'd1;
            issue_block <= 3'd0;
            state <= S_PASS1;
          end
        end

        // pass 3: what is still unfinished continues in the segment's free space
        S_PASS3: begin
          over_area <= 10'(table_total - 12'(block_length));
          over_positive <= table_total > 12'(block_length);
          // pass-3 length a cycle ahead
          over_room <= 12'(block_length) - table_total + segment_space - segment_cursor;
          if (mb == 3'd5) begin
            mb <= 3'd0;
            block <= 3'd0;
            state <= S_SEGMENT;
          end else if (block == 3'd6) begin
            mb <= mb + 3'd1;
            block <= 3'd0;
            first_pending <= 1'b1;
          end else if (table_done) begin
            block <= next_open;
          end else begin
            failing_block <= first_pending & mb_failed;
            first_pending <= 1'b0;
            state <= S_PASS3_ISSUE;
          end
        end

        S_PASS3_ISSUE: begin
          request <= 1'b1;
          request_mb <= mb;
          request_segment_skip <= segment_cursor;
          request_segment_length <= segment_space - segment_cursor;
          request_pad <= 1'b1;
          item_request <= 1'b1;
          request_kind <= ITEM_CODES;
          resume_coefficient <= table_coefficient;
          if (failing_block) begin
            if (over_positive) begin
              request_area_start <= block_start + 12'(block_length);
              request_area_length <= 7'd0;
            end else begin
              request_area_start <= block_start + table_total;
              request_area_length <= block_length - table_total[6:0];
            end
            request_mb_skip <= pass3_skip;
            request_mb_length <= mb_space - pass3_skip;
            request_length <= over_room + 12'(mb_space - mb_space_start);
          end else begin
            request_area_start <= block_start + table_total;
            request_area_length <= block_length - table_total[6:0];
            request_mb_skip <= 10'd0;
            request_mb_length <= 10'd0;
            request_length <= over_room;
          end
          state <= S_PASS3_WAIT;
        end

        // a block that runs out of segment space is malformed and keeps all of it
        S_PASS3_WAIT: begin
          if (result_valid) begin
            // an unended block has used up the pool, and its unread bits can lie in its own area
            if (result_eob) begin
              segment_cursor <= segment_space - request_length + result_bits;
            end else begin
              segment_cursor <= segment_space;
            end
            block <= block + 3'd1;
            state <= S_PASS3;
          end
        end

        // second scan: emit the segment block by block
        S_SEGMENT: begin
          if (item_room) begin
            item_request <= 1'b1;
            request_kind <= ITEM_SEGMENT;
            request_length <= 12'd0;
            segment_cursor <= 12'd0;
            state <= S_MB;
          end
        end

        S_MB: begin
          if (mb == 3'd5) begin
            state <= S_DRAIN;
          end else if (issue_ready) begin
            request <= 1'b1;
            request_area_start <= {mb, 9'd0} + {2'b00, mb, 7'd0} + 12'd24;
            request_area_length <= 7'd8;
            request_mb_length <= 10'd0;
            request_segment_length <= 12'd0;
            request_pad <= 1'b0;
            item_request <= 1'b1;
            request_kind <= ITEM_MB;
            request_length <= 12'd8;
            mb_cursor <= 10'd0;
            block <= 3'd0;
            state <= S_BLOCK;
          end
        end

        S_BLOCK: begin
          over_area <= 10'(table_total - 12'(block_length));
          over_positive <= table_total > 12'(block_length);
          space_room <= mb_space - mb_cursor;
          over_room <= table_total - 12'(block_length) - 12'(mb_space - mb_cursor);
          over_fits <= (table_total - 12'(block_length)) <= 12'(mb_space - mb_cursor);
          if (block == 3'd6) begin
            mb <= mb + 3'd1;
            state <= S_MB;
          end else begin
            state <= S_BLOCK_ISSUE;
          end
        end

        S_BLOCK_ISSUE: begin
          if (issue_ready) begin
            request <= 1'b1;
            request_area_start <= block_start - 12'd12;
            request_mb <= mb;
            request_mb_skip <= mb_cursor;
            request_segment_skip <= segment_cursor;
            request_pad <= (mb == 3'd4) & (block == 3'd5);
            item_request <= 1'b1;
            request_kind <= ITEM_BLOCK;
            request_length <= table_total + 12'd12;
            if (over_positive & over_fits) begin
              request_area_length <= block_length + 7'd12;
              request_mb_length <= over_area[9:0];
              request_segment_length <= 12'd0;
              mb_cursor <= mb_cursor + over_area[9:0];
            end else if (over_positive) begin
              request_area_length <= block_length + 7'd12;
              request_mb_length <= space_room;
              request_segment_length <= over_room;
              mb_cursor <= mb_cursor + space_room;
              segment_cursor <= segment_cursor + over_room;
            end else begin
              request_area_length <= table_total[6:0] + 7'd12;
              request_mb_length <= 10'd0;
              request_segment_length <= 12'd0;
            end
            block <= block + 3'd1;
            state <= S_BLOCK;
          end
        end

        S_DRAIN: begin
          if (~item_active & ~next_valid & ~item_request & ~pending_valid & ~output_valid) begin
            state <= S_RELEASE;
          end
        end

        // the slot handshake answers the release on the next cycle
        S_RELEASE: begin
          cons_release <= 1'b1;
          state <= S_SETTLE;
        end

        S_SETTLE: begin
          state <= S_IDLE;
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // block table writes
  assign table_write = result_valid & ((state == S_PASS1) | (state == S_PASS2_WAIT) | (state == S_PASS3_WAIT));
  assign table_data = (state == S_PASS1) ? result_bits : table_total + result_bits;
  // a block left unended by pass 3 keeps its whole area, so no later scan reads its dropped bits as free
  assign table_done_data = result_eob;
  // blocks that ended inside their area
  assign table_inside_data = table_done_data & (table_data <= 12'(block_length));

  vld_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(table_write),
    .write_mb(mb),
    .write_block(block),
    .write_total(table_data),
    .write_done(table_done_data),
    .write_coefficient(result_coefficient),
    .write_inside(table_inside_data),
    .table_total(table_total),
    .table_done(table_done),
    .table_coefficient(table_coefficient),
    .table_row_done(mb_done),
    .walk_mb(walk_mb),
    .walk_block(walk_block),
    .walk_total(walk_total),
    .walk_inside(walk_inside)
  );

  // fragment walker: area, then macroblock space, then segment space
  // The walker reads the request's pad flag and macroblock length where it needs them, since the
  // sequencer issues no request until the walker is idle again.

  assign walk_length = ac_length(walk_block);
  assign walk_free = walk_length - walk_total;
  assign space_tail = 12'(space_mb_length - space_mb_start);
  assign command_room = command_count != 2'd2;
  assign space_last = walk_segment_left <= space_after_skip;

  // The walk is a two-stage pipeline: one stage reads a block's free
  // fragment from the table while the other decides on the block before.
  // A skip that ends inside a fragment trims it in place, which stalls the walk for a cycle.
  assign walk_done = (walk_left == 12'd0) | (~fragment_valid & walk_fetch_done);
  assign fragment_skipped = fragment_valid & fragment_used & (walk_skip != 12'd0) & (12'(fragment_free) <= walk_skip);
  assign fragment_cut = fragment_valid & fragment_used & (walk_skip != 12'd0) & (12'(fragment_free) > walk_skip);
  assign fragment_take = fragment_valid & fragment_used & (walk_skip == 12'd0);
  assign fragment_last = walk_left <= 12'(fragment_free);
  assign walk_stall = fragment_cut | (fragment_take & ~command_room);
  assign walk_fetch = ~walk_stall & ~walk_fetch_done;

  always_comb begin
    command_push = 1'b0;
    command_start = fragment_base;
    command_length = fragment_last ? walk_left[6:0] : fragment_free;
    command_pad = 1'b0;
    case (walk_state)
      G_IDLE: begin
        command_push = request & command_room & (request_area_length != 7'd0);
        command_start = request_area_start;
        command_length = request_area_length;
      end
      G_AREA: begin
        command_push = command_room & (request_area_length != 7'd0);
        command_start = request_area_start;
        command_length = request_area_length;
      end
      G_WALK: begin
        command_push = ~walk_done & fragment_take & command_room;
      end
      G_PAD: begin
        command_push = command_room;
        command_pad = 1'b1;
        command_length = 7'd0;
      end
      default: begin
        command_push = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= G_IDLE;
      walk_mb <= 3'd0;
      walk_block <= 3'd0;
      walk_fetch_done <= 1'b0;
      walk_skip <= 12'd0;
      walk_left <= 12'd0;
      walk_in_segment <= 1'b0;
      walk_segment_left <= 12'd0;
      space_mb <= 3'd0;
      space_skip <= 12'd0;
      fragment_valid <= 1'b0;
      fragment_used <= 1'b0;
      fragment_free <= 7'd0;
      fragment_base <= 12'd0;
      space_after_skip <= 12'd0;
      space_skipped <= 1'b0;
    end else if (flush) begin
      walk_state <= G_IDLE;
    end else begin
      case (walk_state)
        G_IDLE: begin
          if (request) begin
            walk_segment_left <= request_segment_length;
            space_skip <= request_segment_skip;
            walk_mb <= request_mb;
            walk_block <= 3'd0;
            walk_fetch_done <= 1'b0;
            fragment_valid <= 1'b0;
            walk_skip <= 12'(request_mb_skip);
            walk_left <= 12'(request_mb_length);
            walk_in_segment <= 1'b0;
            space_mb <= 3'd0;
            if (~command_room & (request_area_length != 7'd0)) begin
              walk_state <= G_AREA;
            end else if (request_mb_length != 10'd0) begin
              walk_state <= G_WALK;
            end else begin
              walk_state <= G_SPACE;
            end
          end
        end

        G_AREA: begin
          if (command_room | (request_area_length == 7'd0)) begin
            if (request_mb_length != 10'd0) begin
              walk_state <= G_WALK;
            end else begin
              walk_state <= G_SPACE;
            end
          end
        end

        // free fragment of each block: after its EOB, up to the end of its area
        G_WALK: begin
          if (walk_done) begin
            if (walk_segment_left == 12'd0) begin
              walk_state <= request_pad ? G_PAD : G_IDLE;
            end else begin
              walk_state <= G_SPACE;
            end
            if (walk_in_segment) begin
              space_mb <= space_mb + 3'd1;
            end
          end else begin
            if (walk_fetch) begin
              fragment_valid <= 1'b1;
              fragment_used <= walk_inside;
              fragment_free <= walk_free;
              fragment_base <= ac_start(walk_mb, walk_block) + 12'(walk_total);
              walk_block <= walk_block + 3'd1;
              walk_fetch_done <= walk_block == 3'd5;
            end else if (~walk_stall) begin
              fragment_valid <= 1'b0;
            end
            if (fragment_skipped) begin
              walk_skip <= walk_skip - 12'(fragment_free);
            end
            if (fragment_cut) begin
              fragment_base <= fragment_base + walk_skip;
              fragment_free <= fragment_free - walk_skip[6:0];
              walk_skip <= 12'd0;
            end
            if (fragment_take & command_room) begin
              if (fragment_last) begin
                walk_left <= 12'd0;
              end else begin
                walk_left <= walk_left - 12'(fragment_free);
              end
            end
          end
        end

        // segment space is the rest of each macroblock space that pass 2 left whole
        G_SPACE: begin
          space_skipped <= space_skip >= space_tail;
          space_after_skip <= space_tail - space_skip;
          if ((walk_segment_left == 12'd0) | (space_mb == 3'd5)) begin
            walk_state <= request_pad ? G_PAD : G_IDLE;
          end else if (space_mb_failed) begin
            space_mb <= space_mb + 3'd1;
          end else begin
            walk_state <= G_SPACE_TAKE;
          end
        end

        G_SPACE_TAKE: begin
          if (space_skipped) begin
            space_skip <= space_skip - space_tail;
            space_mb <= space_mb + 3'd1;
            walk_state <= G_SPACE;
          end else begin
            walk_mb <= space_mb;
            walk_block <= 3'd0;
            walk_fetch_done <= 1'b0;
            fragment_valid <= 1'b0;
            walk_skip <= 12'(space_mb_start) + space_skip;
            if (space_last) begin
              walk_left <= walk_segment_left;
              walk_segment_left <= 12'd0;
            end else begin
              walk_left <= space_after_skip;
              walk_segment_left <= walk_segment_left - space_after_skip;
            end
            walk_in_segment <= 1'b1;
            space_skip <= 12'd0;
            walk_state <= G_WALK;
          end
        end

        G_PAD: begin
          if (command_room) begin
            walk_state <= G_IDLE;
          end
        end

        default: begin
          walk_state <= G_IDLE;
        end
      endcase
    end
  end

  // fragment queue, two entries
  always_comb begin
    word_room = 5'd16 - 5'(head_start[3:0]);
    if (head_length > 7'(word_room)) begin
      issue_bits = word_room;
    end else begin
      issue_bits = head_length[4:0];
    end
  end

  assign in_flight = 3'(stage0_valid) + 3'(stage1_valid) + 3'(stage2_valid);
  assign issue = (command_count != 2'd0) & ((buffer_count + in_flight) < BUFFER_DEPTH);
  assign command_pop = issue & (head_pad | (7'(issue_bits) == head_length));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_count <= 2'd0;
      head_start <= 12'd0;
      head_length <= 7'd0;
      head_pad <= 1'b0;
      tail_start <= 12'd0;
      tail_length <= 7'd0;
      tail_pad <= 1'b0;
    end else if (flush) begin
      command_count <= 2'd0;
    end else begin
      if (command_pop) begin
        head_start <= tail_start;
        head_length <= tail_length;
        head_pad <= tail_pad;
      end else if (issue) begin
        head_start <= head_start + 12'(issue_bits);
        head_length <= head_length - 7'(issue_bits);
      end
      if (command_push) begin
        if ((command_count == 2'd0) | ((command_count == 2'd1) & command_pop)) begin
          head_start <= command_start;
          head_length <= command_length;
          head_pad <= command_pad;
        end else begin
          tail_start <= command_start;
          tail_length <= command_length;
          tail_pad <= command_pad;
        end
      end
      if (command_push & ~command_pop) begin
        command_count <= command_count + 2'd1;
      end else if (command_pop & ~command_push) begin
        command_count <= command_count - 2'd1;
      end
    end
  end

  // segment buffer reads, data two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_rd_en <= 1'b0;
      seg_rd_addr <= 9'd0;
      stage0_valid <= 1'b0;
      stage0_pad <= 1'b0;
      stage0_offset <= 4'd0;
      stage0_bits <= 5'd0;
      stage1_valid <= 1'b0;
      stage1_pad <= 1'b0;
      stage1_offset <= 4'd0;
      stage1_bits <= 5'd0;
      stage2_valid <= 1'b0;
      stage2_pad <= 1'b0;
      stage2_offset <= 4'd0;
      stage2_bits <= 5'd0;
    end else begin
      seg_rd_en <= issue & ~head_pad & ~flush;
      seg_rd_addr <= {slot, head_start[11:4]};
      stage0_valid <= issue & ~flush;
      stage0_pad <= head_pad;
      stage0_offset <= head_start[3:0];
      stage0_bits <= issue_bits;
      stage1_valid <= stage0_valid & ~flush;
      stage1_pad <= stage0_pad;
      stage1_offset <= stage0_offset;
      stage1_bits <= stage0_bits;
      stage2_valid <= stage1_valid & ~flush;
      stage2_pad <= stage1_pad;
      stage2_offset <= stage1_offset;
      stage2_bits <= stage1_bits;
    end
  end

  // pack the fragment bits into whole words
  // One rotation places the fragment behind the residue, and two masks split it between the word that
  // is pushed and the next residue. A fragment never passes the end of its word, so the bits that
  // the rotation brings round from the front are always masked.
  always_comb begin
    gather_turn = stage2_offset - residue_bits;
    turned = seg_rdata;
    if (gather_turn[0]) begin
      turned = {turned[14:0], turned[15]};
    end
    if (gather_turn[1]) begin
      turned = {turned[13:0], turned[15:14]};
    end
    if (gather_turn[2]) begin
      turned = {turned[11:0], turned[15:12]};
    end
    if (gather_turn[3]) begin
      turned = {turned[7:0], turned[15:8]};
    end
    merged_bits = 5'(residue_bits) + stage2_bits;
    lead_mask = ~(16'hFFFF >> merged_bits[3:0]);
    tail_mask = 16'hFFFF >> residue_bits;
    if (merged_bits[4]) begin
      merged_upper = residue | (turned & tail_mask);
      merged_lower = turned & lead_mask;
    end else begin
      merged_upper = residue | (turned & tail_mask & lead_mask);
      merged_lower = 16'd0;
    end
    push = 1'b0;
    push_word = merged_upper;
    if (stage2_valid) begin
      if (stage2_pad) begin
        push = residue_bits != 4'd0;
        push_word = residue;
      end else begin
        push = merged_bits[4];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      residue <= 16'd0;
      residue_bits <= 4'd0;
    end else if (flush) begin
      residue <= 16'd0;
      residue_bits <= 4'd0;
    end else if (stage2_valid) begin
      if (stage2_pad) begin
        residue <= 16'd0;
        residue_bits <= 4'd0;
      end else if (merged_bits[4]) begin
        residue <= merged_lower;
        residue_bits <= merged_bits[3:0];
      end else begin
        residue <= merged_upper;
        residue_bits <= merged_bits[3:0];
      end
    end
  end

  // word queue behind a two-word window; only the window shifts on a
  // code, to keep the fanout of the advance decision small
  assign word_write = queue_push & ~flush;

  vld_words u_words (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .write(word_write),
    .write_index(queue_write),
    .write_word(push_word),
    .read_index(queue_read),
    .read_word(queue_head)
  );

  assign buffer_count = 3'(word0_valid) + 3'(word1_valid) + queue_count;

  always_comb begin
    if (advance) begin
      queue_pop = (queue_count != 3'd0) & word1_valid;
    end else begin
      queue_pop = (queue_count != 3'd0) & ~word1_valid;
    end
  end

  // a word that finds the queue empty goes straight into the window
  assign bypass = push & (queue_count == 3'd0) & ~advance & ~word1_valid;
  assign queue_push = push & ~bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else if (flush) begin
      queue_read <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word0 <= 16'd0;
      word1 <= 16'd0;
      word0_valid <= 1'b0;
      word1_valid <= 1'b0;
    end else if (flush) begin
      word0_valid <= 1'b0;
      word1_valid <= 1'b0;
    end else if (advance) begin
      word0 <= word1;
      word0_valid <= word1_valid;
      word1 <= queue_head;
      word1_valid <= queue_pop;
    end else if (~word0_valid) begin
      word0 <= bypass ? push_word : queue_head;
      word0_valid <= bypass | (queue_count != 3'd0);
    end else if (~word1_valid) begin
      word1 <= bypass ? push_word : queue_head;
      word1_valid <= bypass | (queue_count != 3'd0);
    end
  end

  // decode window
  assign window = 16'({word0, word1} >> (5'd16 - 5'(position)));
  assign symbol = vlc_decode(window);

  assign remain_short = remain[11:5] == 7'd0;
  assign bits_ready = (remain == 12'd0) | word1_valid | (word0_valid & (position == 4'd0)) | (word0_valid & ((6'(position) + 6'(remain[4:0])) <= 6'd16) & remain_short);
  assign output_free = ~(output_valid & fifo_wr_full);
  assign output_stall = pending_valid & ~output_free;
  assign code_valid = symbol.len != 5'd0;
  assign code_fits = (remain[11:4] != 8'd0) | (symbol.len <= remain[4:0]);

  // one step of the current item
  always_comb begin
    step = item_active & bits_ready & ~output_stall;
    step_bits = 5'd0;
    item_end = 1'b0;
    emit = 1'b0;
    emit_word = {1'b0, symbol.run, symbol.sign, symbol.amp};
    report = 1'b0;
    report_eob = 1'b0;
    case (item_kind)
      ITEM_INFO: begin
        step_bits = 5'd16;
        item_end = 1'b1;
        report = 1'b1;
        report_eob = 1'b1;
      end
      ITEM_SEGMENT: begin
        item_end = 1'b1;
        emit = 1'b1;
        emit_word = {4'b1011, dif_sequence, video_segment, 3'b000};
      end
      ITEM_MB: begin
        step_bits = 5'd8;
        item_end = 1'b1;
        emit = 1'b1;
        emit_word = {4'b1010, window[11:8], window[15:12], 4'b0000};
      end
      default: begin
        if (draining) begin
          if (remain_short & (remain[4:0] <= 5'd16)) begin
            step_bits = remain[4:0];
            item_end = 1'b1;
            emit = item_kind == ITEM_BLOCK;
            emit_word = 16'h9000;
          end else begin
            step_bits = 5'd16;
          end
        end else if (dc_pending) begin
          step_bits = 5'd12;
          emit = 1'b1;
          emit_word = {4'b1000, window[5:4], window[6], window[15:7]};
        end else if (code_valid & code_fits) begin
          step_bits = symbol.len;
          item_end = block_ended & ((item_kind != ITEM_AREA) | remain_exact);
          emit = (item_kind == ITEM_BLOCK) & (block_ended | ~zero_code);
          report = (item_kind != ITEM_BLOCK) & block_ended;
          report_eob = 1'b1;
          emit_word = {1'b0, symbol.run, symbol.sign, symbol.amp};
          if (block_ended) begin
            emit_word = 16'h9000;
          end
        end else begin
          item_end = item_kind == ITEM_CODES;
          report = item_kind != ITEM_BLOCK;
        end
      end
    endcase
  end

  // a code past coefficient 63 ends the block like an EOB
  assign coefficient_next = 7'(coefficient) + 7'(symbol.run) + 7'd1;
  assign block_full = coefficient_next[6];
  assign zero_code = symbol.amp == 8'd0;
  assign block_ended = symbol.eob | block_full;
  assign remain_exact = remain_short & (remain[4:0] == symbol.len);

  assign step_sum = 5'(position) + step_bits;
  assign advance = step & step_sum[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= 4'd0;
      item_active <= 1'b0;
      item_kind <= ITEM_INFO;
      remain <= 12'd0;
      item_used <= 12'd0;
      dc_pending <= 1'b0;
      draining <= 1'b0;
      coefficient <= 6'd0;
      zero_run <= 6'd0;
      next_count <= 2'd0;
      next_kind[0] <= ITEM_INFO;
      next_kind[1] <= ITEM_INFO;
      next_length[0] <= 12'd0;
      next_length[1] <= 12'd0;
      result_valid <= 1'b0;
      result_eob <= 1'b0;
      result_bits <= 12'd0;
      result_coefficient <= 6'd0;
      result_flush <= 1'b0;
      decoder_error <= 1'b0;
      dif_sequence <= 4'd0;
      video_segment <= 5'd0;
    end else begin
      result_valid <= 1'b0;
      decoder_error <= 1'b0;
      if (item_request) begin
        if ((next_count == 2'd0) | ((next_count == 2'd1) & load_next)) begin
          next_kind[0] <= request_kind;
          next_length[0] <= request_length;
        end else begin
          next_kind[1] <= request_kind;
          next_length[1] <= request_length;
        end
      end
      if (flush) begin
        position <= 4'd0;
        item_active <= 1'b0;
        next_count <= 2'd0;
      end else if (load_next) begin
        if (next_count == 2'd2) begin
          next_kind[0] <= next_kind[1];
          next_length[0] <= next_length[1];
        end
        next_count <= next_count - 2'd1 + 2'(item_request);
      end else begin
        next_count <= next_count + 2'(item_request);
      end
      if (~flush & item_active & step) begin
        position <= step_sum[3:0];
        remain <= remain - 12'(step_bits);
        item_used <= item_used + 12'(step_bits);
        dc_pending <= 1'b0;
        if (item_end) begin
          item_active <= 1'b0;
        end
        if (~dc_pending & ~draining & ~symbol.eob) begin
          coefficient <= coefficient_next[5:0];
          if (zero_code) begin
            zero_run <= zero_run + symbol.run + 6'd1;
          end else begin
            zero_run <= 6'd0;
          end
        end
        if (report) begin
          result_valid <= 1'b1;
          result_eob <= report_eob;
          result_bits <= item_used + 12'(step_bits);
          // keep the count before this step, since an incomplete code also moves it
          result_coefficient <= coefficient;
          result_flush <= (item_kind == ITEM_CODES) | (item_kind == ITEM_INFO);
        end
        // an area item drains the rest of its area after its result
        if ((item_kind == ITEM_AREA) & ~draining & ~item_end & (~(code_valid & code_fits) | block_ended)) begin
          draining <= 1'b1;
        end
        if ((item_kind == ITEM_BLOCK) & ~draining & ~dc_pending & ~(code_valid & code_fits)) begin
          draining <= 1'b1;
          decoder_error <= 1'b1;
        end
        if (item_kind == ITEM_INFO) begin
          dif_sequence <= window[15:12];
          // video segment from the block number
          video_segment <= 5'((16'(window[7:0]) * 16'd205) >> 10);
        end
      end

      // the next item starts in the cycle the current one ends
      if (~flush & load_next) begin
        item_active <= 1'b1;
        item_kind <= next_kind[0];
        remain <= next_length[0];
        item_used <= 12'd0;
        dc_pending <= next_kind[0] == ITEM_BLOCK;
        draining <= 1'b0;
        coefficient <= (next_kind[0] == ITEM_CODES) ? resume_coefficient : 6'd0;
        zero_run <= 6'd0;
      end
    end
  end

  // port B words, one stage to add the pending zero run
  assign pending_move = pending_valid & output_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_word <= 16'd0;
      pending_run <= 6'd0;
      pending_ac <= 1'b0;
    end else if (step & emit) begin
      pending_valid <= 1'b1;
      pending_word <= emit_word;
      pending_run <= zero_run;
      pending_ac <= ~emit_word[15];
    end else if (pending_move) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_word <= 16'd0;
    end else if (pending_move) begin
      output_valid <= 1'b1;
      if (pending_ac) begin
        output_word <= {1'b0, pending_word[14:9] + pending_run, pending_word[8:0]};
      end else begin
        output_word <= pending_word;
      end
    end else if (~fifo_wr_full) begin
      output_valid <= 1'b0;
    end
  end

  assign fifo_wr_en = output_valid & ~fifo_wr_full;
  assign fifo_wr_data = output_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err <= 1'b0;
    end else begin
      err <= decoder_error;
    end
  end

endmodule
