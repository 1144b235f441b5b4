module rl_expand
  import dv_tables_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_valid,
  input  logic [15:0] rd_data,
  output logic        rd_en,

  output logic        fill_wr_req,
  input  logic        fill_wr_grant,
  output logic [8:0]  fill_wr_addr,
  output logic [63:0] fill_wr_data,

  output logic        chroma_wr_en,
  output logic [7:0]  chroma_wr_addr,
  output logic [31:0] chroma_wr_data,

  output logic        pair_valid,
  output logic        pair_slot,
  output logic        pair_half,
  output logic        pair_edge,
  output logic [2:0]  pair_mb,
  output logic [3:0]  pair_modes,
  output logic [7:0]  pair_classes,
  input  logic        pair_release,
  input  logic        chroma_done,

  output logic        fill_seg_start,
  output logic        fill_seg_done,
  output logic        err
);

  typedef enum logic [2:0] {
    SEEK,
    START,
    MB_HEADER,
    BLOCK_DC,
    BLOCK_AC
  } state_t;

  state_t      state;
  state_t      state_next;

  // word register
  logic        word_valid;
  logic [15:0] word;
  logic        consume;
  logic        is_ac;
  logic [2:0]  kind;
  logic [5:0]  run;
  logic        is_dc;
  logic        is_eob;
  logic        is_mb_header;
  logic        is_segment_header;
  logic        is_abort;
  logic        start_allowed;
  logic        header_waits;

  // a segment header stays in FIFO C until the segment can start at once, so a core reset while the previous
  // segment completes leaves the next one whole in FIFO C
  assign header_waits = (rd_data[15:12] == 4'b1011) & (word_valid | ~start_allowed);
  assign rd_en = rd_valid & (~word_valid | consume) & ~header_waits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= 16'd0;
    end else if (rd_en) begin
      word_valid <= 1'b1;
      word <= rd_data;
    end else if (consume) begin
      word_valid <= 1'b0;
    end
  end

  assign is_ac = ~word[15];
  assign kind = word[14:12];
  assign run = word[14:9];
  assign is_dc = word[15] & (kind == 3'b000);
  assign is_eob = word[15] & (kind == 3'b001);
  assign is_mb_header = word[15] & (kind == 3'b010);
  assign is_segment_header = word[15] & (kind == 3'b011);
  assign is_abort = word[15] & (kind == 3'b100);

  // macroblock and block context
  logic [2:0]  mb;
  logic [2:0]  block;
  logic [3:0]  qno_a;
  logic [3:0]  qno_b;
  logic        edge_mb;
  logic        half;
  logic [3:0]  block_qno;
  logic [1:0]  block_class;
  logic [5:0]  position;
  logic [4:0]  word_index;
  logic [8:0]  luma_base;
  logic        chroma_block;
  logic        last_block;
  logic [4:0]  last_word;
  logic [6:0]  target;
  logic [4:0]  target_word;
  logic [4:0]  next_word;
  logic [8:0]  flush_addr;

  assign chroma_block = block[2];
  assign last_block = edge_mb ? (block == 3'd5) : (block == 3'd7);
  assign last_word = chroma_block ? 5'd31 : 5'd15;
  assign target = {1'b0, position} + {1'b0, run} + 7'd1;
  assign target_word = chroma_block ? target[5:1] : {1'b0, target[5:2]};
  assign next_word = word_index + 5'd1;

  // pair slots of u_chroma
  logic [1:0]  slot_full;
  logic        fill_slot;
  logic        send_slot;
  logic [3:0]  slot_modes [2];
  logic [7:0]  slot_classes [2];
  logic        slot_half [2];
  logic        slot_edge [2];
  logic [2:0]  slot_mb [2];
  logic [1:0]  outstanding;
  logic [2:0]  done_count;
  logic        complete_pending;

  // word address of a flush: luma block k at 16k, chroma slot, block of the pair and word
  assign flush_addr = chroma_block ? {1'b0, fill_slot, block[1:0], word_index} : luma_base + {3'd0, block[1:0], word_index[3:0]};

  // operation register between parser and packer
  logic        issue;
  logic        issue_start;
  logic        issue_place;
  logic        issue_flush;
  logic        issue_dc;
  logic        issue_pair_last;
  logic [5:0]  issue_position;

  logic        op_valid;
  logic        op_start;
  logic        op_place;
  logic        op_flush;
  logic        op_chroma;
  logic        op_dc;
  logic        op_pair_last;
  logic [5:0]  op_position;
  logic [8:0]  op_addr;
  logic [11:0] op_word;
  logic [3:0]  op_qno;
  logic [1:0]  op_class;
  logic        op_ready;
  logic        op_go;

  logic        pipeline_empty;
  logic        slot_set;
  logic        slot_set_pending;

  assign pipeline_empty = ~op_valid & ~fill_wr_req & ~chroma_wr_en & ~slot_set_pending & ~slot_set;
  assign start_allowed = pipeline_empty & ~complete_pending & (outstanding == 2'd0) & (slot_full == 2'b00);

  // parser
  always_comb begin
    state_next = state;
    consume = 1'b0;
    issue = 1'b0;
    issue_start = 1'b0;
    issue_place = 1'b0;
    issue_flush = 1'b0;
    issue_dc = 1'b0;
    issue_pair_last = 1'b0;
    issue_position = target[5:0];

    if (word_valid) begin
      case (state)
        SEEK: begin
          if (is_segment_header) begin
            state_next = START;
          end else begin
            consume = 1'b1;
          end
        end

        START: begin
          if (start_allowed) begin
            consume = 1'b1;
            state_next = MB_HEADER;
          end
        end

        MB_HEADER: begin
          if (is_segment_header) begin
            state_next = START;
          end else begin
            consume = 1'b1;
            if (is_mb_header) begin
              state_next = BLOCK_DC;
            end else begin
              state_next = SEEK;
            end
          end
        end

        BLOCK_DC: begin
          if (is_segment_header) begin
            state_next = START;
          end else if (!is_dc) begin
            consume = 1'b1;
            state_next = SEEK;
          end else if (op_ready && !(chroma_block && block[1:0] == 2'd0 && slot_full[fill_slot])) begin
            consume = 1'b1;
            issue = 1'b1;
            issue_start = 1'b1;
            issue_place = 1'b1;
            issue_dc = 1'b1;
            issue_position = 6'd0;
            state_next = BLOCK_AC;
          end
        end

        BLOCK_AC: begin
          if (is_segment_header) begin
            state_next = START;
          end else if (is_ac) begin
            if (target[6]) begin
              consume = 1'b1;
              state_next = SEEK;
            end else if (op_ready) begin
              issue = 1'b1;
              if (target_word == word_index) begin
                consume = 1'b1;
                issue_place = 1'b1;
              end else begin
                issue_flush = 1'b1;
                if (target_word == next_word) begin
                  consume = 1'b1;
                  issue_place = 1'b1;
                end
              end
            end
          end else if (is_eob) begin
            if (op_ready) begin
              issue = 1'b1;
              issue_flush = 1'b1;
              if (word_index == last_word) begin
                consume = 1'b1;
                issue_pair_last = last_block & chroma_block;
                if (!last_block) begin
                  state_next = BLOCK_DC;
                end else if (mb == 3'd4) begin
                  state_next = SEEK;
                end else begin
                  state_next = MB_HEADER;
                end
              end
            end
          end else begin
            consume = 1'b1;
            state_next = SEEK;
          end
        end

        default: begin
          state_next = SEEK;
        end
      endcase
    end
  end

  // a segment is abandoned on an abort word or a malformed word within it
  logic in_segment;
  logic segment_end;
  logic abandon;
  logic is_reserved;

  assign in_segment = (state == MB_HEADER) | (state == BLOCK_DC) | (state == BLOCK_AC);
  assign segment_end = (state == BLOCK_AC) & is_eob & consume & last_block & (mb == 3'd4);
  assign abandon = word_valid & in_segment & ((state_next == SEEK) | (state_next == START)) & ~segment_end;
  assign is_reserved = word[15] & (kind[2] & (kind[1] | kind[0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SEEK;
      err <= 1'b0;
      fill_seg_start <= 1'b0;
    end else begin
      state <= state_next;
      err <= (abandon & ~is_abort) | (word_valid & (state == SEEK) & is_reserved);
      fill_seg_start <= word_valid & state == START & start_allowed;
    end
  end

  // context registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb <= 3'd0;
      block <= 3'd0;
      qno_a <= 4'd0;
      qno_b <= 4'd0;
      edge_mb <= 1'b0;
      half <= 1'b0;
      block_qno <= 4'd0;
      block_class <= 2'd0;
      position <= 6'd0;
      word_index <= 5'd0;
      luma_base <= 9'd0;
    end else begin
      if (state == START && consume) begin
        mb <= 3'd0;
        luma_base <= 9'd0;
      end

      if (state == MB_HEADER && consume && is_mb_header) begin
        qno_a <= word[11:8];
        qno_b <= word[7:4];
        edge_mb <= word[3];
        half <= word[2];
        block <= 3'd0;
      end

      if (state == BLOCK_DC && issue) begin
        block_class <= word[11:10];
        position <= 6'd0;
        word_index <= 5'd0;
        if (block[2] ? block[1] : (block[1] & ~edge_mb)) begin
          block_qno <= qno_b;
        end else begin
          block_qno <= qno_a;
        end
      end

      if (state == BLOCK_AC && issue) begin
        if (issue_flush) begin
          word_index <= next_word;
        end
        if (is_ac && consume) begin
          position <= target[5:0];
        end
        if (is_eob && consume) begin
          if (last_block) begin
            mb <= mb + 3'd1;
            luma_base <= luma_base + 9'd96;
          end else begin
            block <= block + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_start <= 1'b0;
      op_place <= 1'b0;
      op_flush <= 1'b0;
      op_chroma <= 1'b0;
      op_dc <= 1'b0;
      op_pair_last <= 1'b0;
      op_position <= 6'd0;
      op_addr <= 9'd0;
      op_word <= 12'd0;
      op_qno <= 4'd0;
      op_class <= 2'd0;
    end else if (op_ready) begin
      op_valid <= issue;
      if (issue) begin
        op_start <= issue_start;
        op_place <= issue_place;
        op_flush <= issue_flush;
        op_chroma <= chroma_block;
        op_dc <= issue_dc;
        op_pair_last <= issue_pair_last;
        op_position <= issue_position;
        op_addr <= flush_addr;
        op_word <= word[11:0];
        op_qno <= block_qno;
        op_class <= state == BLOCK_DC ? word[11:10] : block_class;
      end
    end
  end

  // packer: dequantize and collect four (luma) or two (chroma) coefficients a word
  logic [2:0]  shift;
  logic [15:0] magnitude;
  logic [15:0] value;
  logic [15:0] dc_slot;
  logic [63:0] packed_word;
  logic [63:0] packed_next;
  logic        luma_write;

  assign shift = quant_shift(op_qno, op_class, area_of(op_position));
  assign magnitude = {8'd0, op_word[7:0]} << shift;
  assign value = op_word[8] ? -magnitude : magnitude;
  assign dc_slot = {4'd0, op_word[9], op_word[11:10], op_word[8:0]};

  assign luma_write = op_valid & op_flush & ~op_chroma;
  assign op_go = ~luma_write | ~fill_wr_req | fill_wr_grant;
  assign op_ready = ~op_valid | op_go;

  always_comb begin
    packed_next = packed_word;
    if (op_start | op_flush) begin
      packed_next = 64'd0;
    end
    if (op_place) begin
      if (op_chroma) begin
        case (op_position[0])
          1'b1: packed_next[31:16] = value;
          default: packed_next[15:0] = op_dc ? dc_slot : value;
        endcase
      end else begin
        case (op_position[1:0])
          2'd1: packed_next[31:16] = value;
          2'd2: packed_next[47:32] = value;
          2'd3: packed_next[63:48] = value;
          default: packed_next[15:0] = op_dc ? dc_slot : value;
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_word <= 64'd0;
    end else if (op_valid & op_go) begin
      packed_word <= packed_next;
    end
  end

  // coefficient store write, held until granted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_wr_req <= 1'b0;
      fill_wr_addr <= 9'd0;
      fill_wr_data <= 64'd0;
    end else if (luma_write & op_go) begin
      fill_wr_req <= 1'b1;
      fill_wr_addr <= op_addr;
      fill_wr_data <= packed_word;
    end else if (fill_wr_grant) begin
      fill_wr_req <= 1'b0;
    end
  end

  // chroma buffer write, one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_wr_en <= 1'b0;
      chroma_wr_addr <= 8'd0;
      chroma_wr_data <= 32'd0;
      slot_set_pending <= 1'b0;
    end else begin
      chroma_wr_en <= op_valid & op_flush & op_chroma;
      slot_set_pending <= op_valid & op_flush & op_chroma & op_pair_last;
      if (op_valid & op_flush & op_chroma) begin
        chroma_wr_addr <= op_addr[7:0];
        chroma_wr_data <= packed_word[31:0];
      end
    end
  end

  // the slot is offered one cycle after its last write reaches the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_set <= 1'b0;
    end else begin
      slot_set <= slot_set_pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 2'b00;
      fill_slot <= 1'b0;
      send_slot <= 1'b0;
      outstanding <= 2'd0;
    end else begin
      if (slot_set) begin
        slot_full[fill_slot] <= 1'b1;
        fill_slot <= ~fill_slot;
      end
      if (pair_release & slot_full[send_slot]) begin
        slot_full[send_slot] <= 1'b0;
        send_slot <= ~send_slot;
      end
      if (slot_set & ~chroma_done) begin
        outstanding <= outstanding + 2'd1;
      end else if (chroma_done & ~slot_set & outstanding != 2'd0) begin
        outstanding <= outstanding - 2'd1;
      end
    end
  end

  // pair context, written while the fill slot is open
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        slot_modes[s] <= 4'd0;
        slot_classes[s] <= 8'd0;
        slot_half[s] <= 1'b0;
        slot_edge[s] <= 1'b0;
        slot_mb[s] <= 3'd0;
      end
    end else if (state == BLOCK_DC && issue && chroma_block) begin
      slot_half[fill_slot] <= half;
      slot_edge[fill_slot] <= edge_mb;
      slot_mb[fill_slot] <= mb;
      slot_modes[fill_slot][block[1:0]] <= word[9];

      // constant slices only: a variable slice base is written out as a negative shift, which the
      // simulator of the mutated netlist reads as no shift at all
      for (int c = 0; c < 4; c++) begin
        if (block[1:0] == 2'(c)) begin
          slot_classes[fill_slot][2 * c +: 2] <= word[11:10];
        end
      end
      if (edge_mb) begin
        slot_modes[fill_slot][block[1:0] + 2'd2] <= word[9];
        for (int c = 0; c < 2; c++) begin
          if (block[1:0] == 2'(c)) begin
            slot_classes[fill_slot][2 * c + 4 +: 2] <= word[11:10];
          end
        end
      end
    end
  end

  assign pair_valid = slot_full[send_slot];
  assign pair_slot = send_slot;
  assign pair_half = slot_half[send_slot];
  assign pair_edge = slot_edge[send_slot];
  assign pair_mb = slot_mb[send_slot];
  assign pair_modes = slot_modes[send_slot];
  assign pair_classes = slot_classes[send_slot];

  // segment completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete_pending <= 1'b0;
      done_count <= 3'd0;
      fill_seg_done <= 1'b0;
    end else begin
      fill_seg_done <= 1'b0;
      if (fill_seg_start) begin
        done_count <= 3'd0;
      end else if (chroma_done) begin
        done_count <= done_count + 3'd1;
      end

      if (abandon) begin
        complete_pending <= 1'b0;
      end else if (segment_end) begin
        complete_pending <= 1'b1;
      end else if (complete_pending && pipeline_empty && done_count == 3'd5) begin
        complete_pending <= 1'b0;
        fill_seg_done <= 1'b1;
      end
    end
  end

endmodule
