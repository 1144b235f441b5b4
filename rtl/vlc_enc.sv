module vlc_enc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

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
  output logic        prod_commit
);

  import dv_tables_pkg::*;

  localparam int STREAM_BITS = 64;
  localparam int SPILL_BASE_BIT = 386 * 16;
  localparam int SPILL_SIZE = 2016;
  localparam int SLOT1_BASE_BIT = 193 * 16;
  localparam int MB_BITS = 616;
  localparam int LAST_WORD = 192;

  // segment state
  logic        busy;
  logic [3:0]  seg_qno;
  logic [3:0]  seg_sta;
  logic        seg_fallback;
  logic        seg_slot;

  // requantized words waiting for the code stage
  logic [31:0] amp_next;
  logic [3:0]  nonzero_next;
  logic [3:0]  saturated_unused;
  logic [3:0]  above_unused;
  logic [39:0] fifo_word [4];
  logic [31:0] head_amp;
  logic [3:0]  head_sign;
  logic [3:0]  head_nonzero;
  logic [11:0] block_header;
  logic [1:0]  fifo_head;
  logic [1:0]  fifo_tail;
  logic [2:0]  fifo_count;
  logic [1:0]  read_flight;
  logic        fifo_pop;
  logic [3:0]  pop_word;
  logic [2:0]  pop_block;

  // current word
  logic [3:0]  boundary;
  logic [5:0]  zero_carry;
  logic [5:0]  zero_carry_next;
  logic [5:0]  run_next [4];
  logic        word_load;
  logic        word_clk;
  logic [5:0]  word_run [4];
  logic [7:0]  word_amp [4];
  logic [3:0]  word_sign;
  logic [11:0] word_header;
  logic        word_first;
  logic [2:0]  word_block;
  logic [4:0]  item_left;
  logic [4:0]  item_code;
  logic [4:0]  item_live;

  // next two items, coded
  logic [2:0]  first_item;
  logic [2:0]  second_item;
  logic        has_second;
  logic        second_found;
  logic        second_short;
  logic        second_escape;
  logic [5:0]  second_run;
  logic [7:0]  second_amp;
  logic [4:0]  second_direct_len;
  logic [4:0]  left_after_first;
  logic [4:0]  left_after_pair;
  logic        mb_header_item;
  logic        mb_barrier;
  logic        header_allowed;
  logic        pick_go;
  vlc_code_t   first_code;
  logic [15:0] second_bits;
  logic [4:0]  second_code_len;
  logic        pair_valid;
  logic [28:0] pair_first_bits;
  logic [4:0]  pair_first_len;
  logic        pair_first_code;
  logic [15:0] pair_second_bits;
  logic [4:0]  pair_second_len;
  logic        pair_second_code;
  logic        pair_eob;
  logic        pair_load;
  logic        pair_clk;
  logic        pair_chroma;

  // append stage
  logic        keep_first;
  logic        keep_second;
  logic [4:0]  first_len;
  logic [4:0]  second_len;
  logic [31:0] pair_bits;
  logic [5:0]  pair_len;
  logic        pair_split;
  logic        pair_end;
  logic        pair_go;
  logic [6:0]  block_used;
  logic        dropping;
  logic [9:0]  block_length;
  logic [9:0]  block_length_next;
  logic [6:0]  area_ac_bits;
  logic [9:0]  length_fifo [2];
  logic        length_head;
  logic        length_tail;
  logic [1:0]  length_count;
  logic        length_pop;

  // stream buffer, newest bit at the bottom
  logic [STREAM_BITS-1:0] stream;
  logic [6:0]  stream_count;
  logic [31:0] append_bits;
  logic [15:0] read_bits;
  logic [9:0]  block_ac_bits;
  logic [6:0]  append_len;
  logic        append_go;
  logic [4:0]  drain_bits;
  logic [STREAM_BITS-1:0] stream_added;
  logic [STREAM_BITS+15:0] stream_window;
  logic        stream_clk;

  // placement
  typedef enum logic [3:0] {
    P_IDLE,
    P_BLOCK_START,
    P_AREA,
    P_OVERFLOW,
    P_PAD,
    P_BLOCK_END,
    P_CLOSE,
    P_MOVE,
    P_LOAD_WALKER,
    P_CLOSE_END,
    P_MB_DONE,
    P_LAST_WORD,
    P_COMMIT
  } place_t;

  typedef enum logic [1:0] {
    D_MB,
    D_GLOBAL,
    D_BACK
  } dest_t;

  place_t      place;
  dest_t       dest_kind;
  logic [2:0]  place_mb;
  logic [2:0]  place_block;
  logic [12:0] dest_addr;
  logic [7:0]  dest_left;
  logic [9:0]  block_consumed;
  logic [10:0] spill_head;
  logic [11:0] spill_pending;
  logic [10:0] spill_tail;
  logic [10:0] mb_start;
  logic [11:0] mb_overflow;
  logic [11:0] mb_free;
  logic [11:0] mb_free_next;
  logic [11:0] global_free;
  logic [6:0]  used [30];
  logic        used_write;
  logic [4:0]  used_index;
  logic [6:0]  used_data;
  logic [12:0] mb_base;
  logic        close_second;
  logic [11:0] mb_excess;
  logic [11:0] mb_left;
  logic [11:0] excess_global;
  logic [11:0] pending_fill;

  logic [4:0]  walk_block;
  logic [12:0] walk_addr;
  logic [6:0]  walk_left;
  logic [4:0]  walk_next;
  logic [6:0]  walk_next_used;
  logic [4:0]  cursor_block;
  logic [12:0] cursor_addr;
  logic [6:0]  cursor_left;
  logic [11:0] budget_mb;
  logic [11:0] budget_global;

  logic [10:0] read_ptr;
  logic [11:0] read_left;
  logic [10:0] back_ptr;
  logic [2:0]  flight_valid;
  logic [3:0]  flight_skip [3];
  logic [4:0]  flight_len [3];

  logic        write_go;
  logic        read_go;
  logic [12:0] write_addr;
  logic [4:0]  write_room;
  logic [4:0]  write_count;
  logic [15:0] write_data;
  logic [15:0] write_mask;
  logic        write_ones;
  logic [9:0]  block_avail;
  logic        block_known;
  logic [4:0]  read_take;
  logic        read_allowed;
  logic        move_source_done;
  logic        move_done;
  logic [15:0] stream_aligned;

  // area geometry of a block within its macroblock
  function automatic logic [9:0] block_offset(input logic [2:0] block);
    logic [9:0] result;
    case (block)
      3'd0: result = 10'd0;
      3'd1: result = 10'd120;
      3'd2: result = 10'd232;
      3'd3: result = 10'd344;
      3'd4: result = 10'd456;
      default: result = 10'd536;
    endcase
    return result;
  endfunction

  function automatic logic [6:0] block_area(input logic [2:0] block);
    return block >= 3'd4 ? 7'(CHROMA_AREA_BITS) : 7'(LUMA_AREA_BITS);
  endfunction

  function automatic logic [12:0] mb_offset(input logic [2:0] mb);
    logic [12:0] result;
    case (mb)
      3'd0: result = 13'd0;
      3'd1: result = 13'(MB_BITS);
      3'd2: result = 13'(2 * MB_BITS);
      3'd3: result = 13'(3 * MB_BITS);
      default: result = 13'(4 * MB_BITS);
    endcase
    return result;
  endfunction

  function automatic logic [10:0] spill_step(input logic [10:0] pointer, input logic [11:0] step);
    logic [11:0] sum;
    sum = {1'b0, pointer} + step;
    if (sum >= 12'(SPILL_SIZE)) begin
      sum = sum - 12'(SPILL_SIZE);
    end
    return sum[10:0];
  endfunction

  // start of the free bits of segment block b
  function automatic logic [12:0] free_start(input logic slot, input logic [4:0] b, input logic [6:0] used_bits);
    logic [2:0] mb;
    logic [2:0] block;
    mb = 3'(b / 5'd6);
    block = 3'(b % 5'd6);
    return (slot ? 13'(SLOT1_BASE_BIT) : 13'd0) + mb_offset(mb) + 13'(block_offset(block)) + (block == 3'd0 ? 13'd20 : 13'd12) + 13'(used_bits);
  endfunction

  assign enc_idle = !busy && prod_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      seg_qno <= 4'd0;
      seg_sta <= 4'd0;
      seg_fallback <= 1'b0;
      seg_slot <= 1'b0;
    end else if (enc_start) begin
      busy <= 1'b1;
      seg_qno <= qno;
      seg_sta <= sta_out;
      seg_fallback <= fallback;
      seg_slot <= prod_slot;
    end else if (prod_commit) begin
      busy <= 1'b0;
    end
  end

  // levels at the chosen number on arrival, with room kept for the reads in flight
  level_select u_level (
    .clk(clk),
    .rst_n(rst_n),
    .qno(seg_qno),
    .in_valid(enc_valid),
    .in_word(in_word),
    .in_class(in_dc_slot[10:9]),
    .in_levels(in_levels),
    .amp(amp_next),
    .above(above_unused),
    .nonzero(nonzero_next),
    .saturated(saturated_unused)
  );

  assign enc_hold = fifo_count + 3'(read_flight) >= 3'd4;
  assign fifo_pop = fifo_count != 3'd0 && word_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_head <= 2'd0;
      fifo_tail <= 2'd0;
      fifo_count <= 3'd0;
      read_flight <= 2'd0;
    end else begin
      read_flight <= read_flight + (enc_read ? 2'd1 : 2'd0) - (enc_valid ? 2'd1 : 2'd0);
      if (enc_valid) begin
        fifo_tail <= fifo_tail + 2'd1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 2'd1;
      end
      fifo_count <= fifo_count + (enc_valid ? 3'd1 : 3'd0) - (fifo_pop ? 3'd1 : 3'd0);
    end
  end

  // the dc slot of a block is popped long before the next block's arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_header <= 12'd0;
    end else if (enc_valid && in_word == 4'd0) begin
      block_header <= {in_dc_slot[8:0], in_dc_slot[11], in_dc_slot[10:9]};
    end
  end

  // input words, gated by their writes
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [39:0] entry;

    clk_gate u_gate (
      .clk(clk),
      .enable(enc_valid && fifo_tail == 2'(i)),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {in_sign, nonzero_next, amp_next};
    end

    assign fifo_word[i] = entry;
  end

  assign head_sign = fifo_word[fifo_head][39:36];
  assign head_nonzero = fifo_word[fifo_head][35:32];
  assign head_amp = fifo_word[fifo_head][31:0];

  // runs of the word at the head, the dc slot ending a run like a coefficient
  assign boundary = {head_nonzero[3:1], head_nonzero[0] || pop_word == 4'd0};
  assign run_next[0] = zero_carry;
  assign run_next[1] = boundary[0] ? 6'd0 : zero_carry + 6'd1;
  assign run_next[2] = boundary[1] ? 6'd0 : boundary[0] ? 6'd1 : zero_carry + 6'd2;
  assign run_next[3] = boundary[2] ? 6'd0 : boundary[1] ? 6'd1 : boundary[0] ? 6'd2 : zero_carry + 6'd3;
  assign zero_carry_next = boundary[3] ? 6'd0 : boundary[2] ? 6'd1 : boundary[1] ? 6'd2 : boundary[0] ? 6'd3 : zero_carry + 6'd4;

  assign word_load = item_live == 5'd0 || pick_go && left_after_pair == 5'd0;

  // current word, gated by its load
  clk_gate u_word_gate (
    .clk(clk),
    .enable(fifo_pop),
    .test_enable(test_mode),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_carry <= 6'd0;
      word_sign <= 4'd0;
      word_header <= 12'd0;
      word_first <= 1'b0;
      word_block <= 3'd0;
      for (int i = 0; i < 4; i++) begin
        word_run[i] <= 6'd0;
        word_amp[i] <= 8'd0;
      end
    end else begin
      zero_carry <= zero_carry_next;
      word_header <= block_header;
      word_sign <= head_sign;
      word_first <= pop_word == 4'd0;
      word_block <= pop_block;
      for (int i = 0; i < 4; i++) begin
        word_run[i] <= run_next[i];
        word_amp[i] <= head_amp[8*i +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_word <= 4'd0;
      pop_block <= 3'd0;
      item_left <= 5'd0;
      item_code <= 5'd0;
    end else begin
      if (enc_start) begin
        pop_word <= 4'd0;
        pop_block <= 3'd0;
      end else if (fifo_pop) begin
        pop_word <= pop_word + 4'd1;
        if (pop_word == 4'd15) begin
          pop_block <= pop_block == 3'd5 ? 3'd0 : pop_block + 3'd1;
        end
      end

      if (fifo_pop) begin
        item_left <= {pop_word == 4'd15, head_nonzero[3:1], head_nonzero[0] || pop_word == 4'd0};
        item_code <= {1'b0, head_nonzero[3:1], head_nonzero[0] && pop_word != 4'd0};
      end else if (word_load) begin
        item_left <= 5'd0;
      end else if (pick_go) begin
        item_left <= left_after_pair;
      end
    end
  end

  // Two items a cycle. Once the fallback drops a code the rest of the block goes at once, unless the
  // pair waiting to be appended ends the previous block.
  assign item_live = seg_fallback && dropping && !(pair_valid && pair_eob) ? item_left & ~item_code : item_left;

  always_comb begin
    first_item = 3'd0;
    for (int i = 4; i >= 0; i--) begin
      if (item_live[i]) begin
        first_item = 3'(i);
      end
    end
  end

  assign left_after_first = item_live & ~(5'd1 << first_item);

  always_comb begin
    second_item = 3'd0;
    second_found = 1'b0;
    for (int i = 4; i >= 0; i--) begin
      if (left_after_first[i]) begin
        second_item = 3'(i);
        second_found = 1'b1;
      end
    end
  end

  // A second code that needs a zero-run prefix waits to be the first of the next pair. The rest are direct
  // codes, or the 16-bit escape at run 0, so one table serves them.
  assign second_run = word_run[2'(second_item)];
  assign second_amp = word_amp[2'(second_item)];
  assign second_direct_len = vlc_direct_len(second_run[3:0], second_amp[4:0]);
  assign second_escape = second_run == 6'd0 && second_amp >= 8'd23;
  assign second_short = second_item == 3'd4 || second_escape || second_run < 6'd15 && second_amp < 8'd23 && second_direct_len != 5'd0;
  assign has_second = second_found && second_short;

  assign left_after_pair = has_second ? left_after_first & ~(5'd1 << second_item) : left_after_first;

  // a new macroblock waits for the close of the previous one
  assign mb_header_item = word_first && word_block == 3'd0 && first_item == 3'd0;
  assign mb_barrier = mb_header_item && !header_allowed;
  assign pick_go = busy && item_live != 5'd0 && !mb_barrier && (!pair_valid || pair_go && !pair_split);

  assign first_code = vlc_encode(word_run[2'(first_item)], word_amp[2'(first_item)], word_sign[2'(first_item)]);
  assign second_code_len = second_escape ? 5'd16 : second_direct_len;
  assign second_bits = second_escape ? {7'b1111111, second_amp, word_sign[2'(second_item)]} : {3'd0, vlc_direct_code(second_run[3:0], second_amp[4:0]), word_sign[2'(second_item)]};

  // pair codes, gated by take or split
  assign pair_load = pick_go || pair_go && pair_split;

  clk_gate u_pair_gate (
    .clk(clk),
    .enable(pair_load),
    .test_enable(test_mode),
    .gated_clk(pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_first_bits <= 29'd0;
      pair_first_len <= 5'd0;
      pair_first_code <= 1'b0;
      pair_second_bits <= 16'd0;
      pair_second_len <= 5'd0;
      pair_second_code <= 1'b0;
    end else if (pick_go) begin
      pair_first_code <= (item_code & (5'd1 << first_item)) != 5'd0;
      pair_second_code <= has_second && (item_code & (5'd1 << second_item)) != 5'd0;
      if (first_item == 3'd4) begin
        pair_first_bits <= 29'(VLC_EOB);
        pair_first_len <= 5'(VLC_EOB_LEN);
      end else if (mb_header_item) begin
        pair_first_bits <= 29'({seg_sta, seg_qno, word_header});
        pair_first_len <= 5'd20;
      end else if (first_item == 3'd0 && word_first) begin
        pair_first_bits <= 29'(word_header);
        pair_first_len <= 5'd12;
      end else begin
        pair_first_bits <= first_code.bits;
        pair_first_len <= first_code.len;
      end
      if (!has_second) begin
        pair_second_bits <= 16'd0;
        pair_second_len <= 5'd0;
      end else if (second_item == 3'd4) begin
        pair_second_bits <= 16'(VLC_EOB);
        pair_second_len <= 5'(VLC_EOB_LEN);
      end else begin
        pair_second_bits <= second_bits;
        pair_second_len <= second_code_len;
      end
    end else begin
      pair_first_bits <= 29'(pair_second_bits);
      pair_first_len <= pair_second_len;
      pair_first_code <= pair_second_code;
      pair_second_bits <= 16'd0;
      pair_second_len <= 5'd0;
      pair_second_code <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_eob <= 1'b0;
      pair_chroma <= 1'b0;
      header_allowed <= 1'b0;
    end else begin
      if (pick_go) begin
        pair_valid <= 1'b1;
        pair_chroma <= word_block[2];
        pair_eob <= first_item == 3'd4 || has_second && second_item == 3'd4;
      end else if (pair_go && !pair_split) begin
        pair_valid <= 1'b0;
      end

      if (place == P_BLOCK_START && place_block == 3'd0) begin
        header_allowed <= 1'b1;
      end else if (pick_go && mb_header_item) begin
        header_allowed <= 1'b0;
      end
    end
  end

  // in the fallback a code stays only while it and an EOB fit the area
  assign area_ac_bits = pair_chroma ? 7'(CHROMA_AREA_BITS) : 7'(LUMA_AREA_BITS);
  assign keep_first = !pair_first_code || !seg_fallback || !dropping && 8'(block_used) + 8'(pair_first_len) + 8'd4 <= 8'(area_ac_bits);
  assign keep_second = !pair_second_code || !seg_fallback || !dropping && keep_first && 8'(block_used) + (pair_first_code ? 8'(pair_first_len) : 8'd0) + 8'(pair_second_len) + 8'd4 <= 8'(area_ac_bits);
  assign first_len = keep_first ? pair_first_len : 5'd0;
  assign second_len = keep_second ? pair_second_len : 5'd0;

  // a pair longer than 32 bits goes as its first item now and its second next
  assign pair_split = second_len != 5'd0 && 6'(first_len) + 6'(second_len) > 6'd32;
  assign pair_end = pair_eob && !pair_split;
  assign pair_len = pair_split ? 6'(first_len) : 6'(first_len) + 6'(second_len);
  assign pair_bits = pair_split ? 32'(pair_first_bits) : (keep_first ? 32'(pair_first_bits) << second_len : 32'd0) | (keep_second ? 32'(pair_second_bits) : 32'd0);
  // A Y0 string with both headers can reach 1,032 bits. Lengths wrap at 1,024, which is safe because only
  // differences and the AC count (at most 1,012) are used.
  assign block_length_next = block_length + 10'(pair_len);
  assign pair_go = pair_valid && !flight_valid[2] && 7'(stream_count) + 7'(pair_len) <= 7'(STREAM_BITS) && !(pair_end && length_count == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_used <= 7'd0;
      dropping <= 1'b0;
      block_length <= 10'd0;
      length_head <= 1'b0;
      length_tail <= 1'b0;
      length_count <= 2'd0;
      length_fifo[0] <= 10'd0;
      length_fifo[1] <= 10'd0;
    end else begin
      if (pair_go) begin
        if (pair_end) begin
          block_used <= 7'd0;
          dropping <= 1'b0;
          block_length <= 10'd0;
          length_fifo[length_tail] <= block_length_next;
          length_tail <= !length_tail;
        end else begin
          block_length <= block_length_next;
          block_used <= block_used + (pair_first_code ? 7'(first_len) : 7'd0) + (pair_second_code && !pair_split ? 7'(second_len) : 7'd0);
          if (!keep_first || !keep_second && !pair_split) begin
            dropping <= 1'b1;
          end
        end
      end
      if (length_pop) begin
        length_head <= !length_head;
      end
      length_count <= length_count + (pair_go && pair_end ? 2'd1 : 2'd0) - (length_pop ? 2'd1 : 2'd0);
    end
  end

  // stream buffer, one append and one drain a cycle
  assign append_go = pair_go || flight_valid[2];
  assign read_bits = (out_rdata >> (5'd16 - 5'(flight_skip[2]) - flight_len[2])) & ~(16'hffff << flight_len[2]);
  assign append_bits = pair_go ? pair_bits : 32'(read_bits);
  assign append_len = pair_go ? 7'(pair_len) : 7'(flight_len[2]);
  assign stream_added = stream << append_len | (STREAM_BITS)'(append_bits);

  // A drain only lowers the count, and the oldest bits are found below the count. Bits above it are spent and
  // leave at the top as later bits arrive. The same shift aligns them to the bit address of the write, and
  // the spent bits that it brings in stay outside the write mask.
  assign stream_window = {stream, 16'd0} >> (stream_count + 7'(write_addr[3:0]));
  assign stream_aligned = stream_window[15:0];

  // stream bits, gated by appends
  clk_gate u_stream_gate (
    .clk(clk),
    .enable(append_go),
    .test_enable(test_mode),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      stream <= '0;
    end else begin
      stream <= stream_added;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_count <= 7'd0;
    end else begin
      stream_count <= stream_count + (append_go ? append_len : 7'd0) - 7'(drain_bits);
    end
  end

  // one port A access a cycle, a write of up to 16 bits or a spill read
  assign block_known = length_count != 2'd0;
  assign block_avail = block_known ? length_fifo[length_head] - block_consumed : 10'(stream_count);
  assign write_room = 5'd16 - 5'(dest_addr[3:0]);
  assign move_source_done = read_left == 12'd0 && flight_valid == 3'd0;

  always_comb begin
    write_go = 1'b0;
    write_ones = 1'b0;
    write_count = 5'd0;
    write_addr = dest_addr;
    read_go = 1'b0;
    case (place)
      P_AREA, P_OVERFLOW: begin
        if (place == P_OVERFLOW) begin
          write_addr = 13'(SPILL_BASE_BIT) + 13'(spill_tail);
        end
        write_count = 5'd16 - 5'(write_addr[3:0]);
        if (place == P_AREA && 8'(write_count) > dest_left) begin
          write_count = 5'(dest_left);
        end
        if (block_avail < 10'(write_count)) begin
          write_count = 5'(block_avail);
        end
        if (10'(stream_count) < 10'(write_count)) begin
          write_count = 5'(stream_count);
        end
        write_go = write_count != 5'd0 && (write_count == 5'd16 - 5'(write_addr[3:0]) || place == P_AREA && 8'(write_count) == dest_left || block_known && block_avail == 10'(write_count));
      end
      P_PAD: begin
        write_ones = 1'b1;
        write_count = 8'(write_room) > dest_left ? 5'(dest_left) : write_room;
        write_go = write_count != 5'd0;
      end
      P_MOVE: begin
        if (dest_kind == D_BACK) begin
          write_addr = 13'(SPILL_BASE_BIT) + 13'(back_ptr);
        end else begin
          write_addr = walk_addr;
        end
        write_count = 5'd16 - 5'(write_addr[3:0]);
        if (dest_kind == D_MB && 12'(write_count) > budget_mb) begin
          write_count = 5'(budget_mb);
        end
        if (dest_kind == D_GLOBAL && 12'(write_count) > budget_global) begin
          write_count = 5'(budget_global);
        end
        if (dest_kind != D_BACK && 7'(write_count) > walk_left) begin
          write_count = 5'(walk_left);
        end
        if (7'(write_count) > stream_count) begin
          write_count = 5'(stream_count);
        end
        write_go = write_count != 5'd0 && (write_count == 5'd16 - 5'(write_addr[3:0]) || dest_kind == D_MB && 12'(write_count) == budget_mb || dest_kind == D_GLOBAL && 12'(write_count) == budget_global || dest_kind != D_BACK && 7'(write_count) == walk_left || move_source_done);
        read_go = !write_go && read_allowed;
      end
      P_LAST_WORD: begin
        write_ones = 1'b1;
        write_addr = (seg_slot ? 13'(SLOT1_BASE_BIT) : 13'd0) + 13'(LAST_WORD * 16 + 8);
        write_count = 5'd8;
        write_go = 1'b1;
      end
      default: begin
        write_go = 1'b0;
      end
    endcase
  end

  assign drain_bits = write_go && !write_ones ? write_count : 5'd0;
  assign write_mask = (16'hffff >> write_addr[3:0]) & ~(16'hffff >> (5'(write_addr[3:0]) + write_count));
  assign write_data = write_ones ? 16'hffff : stream_aligned;

  assign read_take = 5'd16 - 5'(read_ptr[3:0]);
  assign read_allowed = read_left != 12'd0 && 9'(stream_count) + 9'd16 * (9'(flight_valid[0]) + 9'(flight_valid[1]) + 9'(flight_valid[2]) + 9'd1) <= 9'(STREAM_BITS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_en <= 1'b0;
      out_wen <= 1'b0;
      out_addr <= 9'd0;
      out_wdata <= 16'd0;
      out_bm <= 16'd0;
      flight_valid <= 3'd0;
      for (int i = 0; i < 3; i++) begin
        flight_skip[i] <= 4'd0;
        flight_len[i] <= 5'd0;
      end
    end else begin
      out_en <= write_go || read_go;
      out_wen <= write_go;
      out_addr <= read_go ? 9'(13'(SPILL_BASE_BIT / 16) + 13'(read_ptr[10:4])) : write_addr[12:4];
      out_wdata <= write_data;
      out_bm <= write_mask;
      flight_valid <= {flight_valid[1:0], read_go};
      flight_skip[0] <= read_ptr[3:0];
      flight_len[0] <= 12'(read_take) > read_left ? 5'(read_left) : read_take;
      flight_skip[1] <= flight_skip[0];
      flight_len[1] <= flight_len[0];
      flight_skip[2] <= flight_skip[1];
      flight_len[2] <= flight_len[1];
    end
  end

  // placement of blocks, macroblock close and the segment end
  assign length_pop = place == P_BLOCK_END;
  assign block_ac_bits = length_fifo[length_head] - (place_block == 3'd0 ? 10'd20 : 10'd12);
  assign mb_base = (seg_slot ? 13'(SLOT1_BASE_BIT) : 13'd0) + mb_offset(place_mb);

  // pass 2 and pass 3 amounts of the macroblock that closes
  assign mb_free_next = block_ac_bits >= 10'(block_area(place_block)) ? mb_free : mb_free + 12'(block_area(place_block)) - 12'(block_ac_bits);
  assign excess_global = mb_excess < global_free ? mb_excess : global_free;
  assign pending_fill = spill_pending < mb_left ? spill_pending : mb_left;

  // the walker steps through the free bits of consecutive blocks
  assign walk_next = walk_block + 5'd1;

  always_comb begin
    walk_next_used = 7'd0;
    for (int b = 0; b < 30; b++) begin
      if (walk_next == 5'(b)) begin
        walk_next_used = used[b];
      end
    end
  end

  // The table is written one cycle after its cause, so each entry is clocked only when written. No read
  // needs that write sooner, since the walker reads only the block after the one it writes.
  for (genvar b = 0; b < 30; b++) begin : g_used
    logic used_clk;

    clk_gate u_gate (
      .clk(clk),
      .enable(used_write && used_index == 5'(b)),
      .test_enable(test_mode),
      .gated_clk(used_clk)
    );

    always_ff @(posedge used_clk or negedge rst_n) begin
      if (!rst_n) begin
        used[b] <= 7'd0;
      end else begin
        used[b] <= used_data;
      end
    end
  end

  assign move_done = write_go && read_left == 12'd0 && flight_valid == 3'd0 && stream_count == 7'(write_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place <= P_IDLE;
      dest_kind <= D_MB;
      place_mb <= 3'd0;
      place_block <= 3'd0;
      dest_addr <= 13'd0;
      dest_left <= 8'd0;
      block_consumed <= 10'd0;
      spill_head <= 11'd0;
      spill_pending <= 12'd0;
      spill_tail <= 11'd0;
      mb_start <= 11'd0;
      mb_overflow <= 12'd0;
      mb_free <= 12'd0;
      global_free <= 12'd0;
      close_second <= 1'b0;
      mb_excess <= 12'd0;
      mb_left <= 12'd0;
      walk_block <= 5'd0;
      walk_addr <= 13'd0;
      walk_left <= 7'd0;
      cursor_block <= 5'd0;
      cursor_addr <= 13'd0;
      cursor_left <= 7'd0;
      budget_mb <= 12'd0;
      budget_global <= 12'd0;
      read_ptr <= 11'd0;
      read_left <= 12'd0;
      back_ptr <= 11'd0;
      prod_commit <= 1'b0;
      used_write <= 1'b0;
      used_index <= 5'd0;
      used_data <= 7'd0;
    end else begin
      prod_commit <= 1'b0;
      used_write <= 1'b0;
      if (write_go && !write_ones) begin
        block_consumed <= block_consumed + 10'(write_count);
      end

      case (place)
        P_IDLE: begin
          if (enc_start) begin
            place <= P_BLOCK_START;
            place_mb <= 3'd0;
            place_block <= 3'd0;
            spill_head <= 11'd0;
            spill_pending <= 12'd0;
            spill_tail <= 11'd0;
            mb_start <= 11'd0;
            global_free <= 12'd0;
            mb_overflow <= 12'd0;
            mb_free <= 12'd0;
          end
        end

        P_BLOCK_START: begin
          dest_addr <= mb_base + 13'(block_offset(place_block));
          dest_left <= (place_block == 3'd0 ? 8'd20 : 8'd12) + 8'(block_area(place_block));
          block_consumed <= 10'd0;
          place <= P_AREA;
        end

        P_AREA: begin
          if (write_go) begin
            dest_addr <= dest_addr + 13'(write_count);
            dest_left <= dest_left - 8'(write_count);
            if (block_known && block_avail == 10'(write_count)) begin
              place <= 8'(write_count) == dest_left ? P_BLOCK_END : P_PAD;
            end else if (8'(write_count) == dest_left) begin
              place <= P_OVERFLOW;
            end
          end
        end

        P_OVERFLOW: begin
          if (write_go) begin
            spill_tail <= spill_step(spill_tail, 12'(write_count));
            mb_overflow <= mb_overflow + 12'(write_count);
            if (block_known && block_avail == 10'(write_count)) begin
              place <= P_BLOCK_END;
            end
          end
        end

        P_PAD: begin
          dest_addr <= dest_addr + 13'(write_count);
          dest_left <= dest_left - 8'(write_count);
          if (8'(write_count) == dest_left) begin
            place <= P_BLOCK_END;
          end
        end

        P_BLOCK_END: begin
          // the free bits of a block follow its used bits, which pass 2 and pass 3 advance
          used_write <= 1'b1;
          used_index <= 5'(place_mb) * 5'd6 + 5'(place_block);
          if (block_ac_bits >= 10'(block_area(place_block))) begin
            used_data <= block_area(place_block);
          end else begin
            used_data <= 7'(block_ac_bits);
          end
          mb_free <= mb_free_next;

          // The excess and the free bits left are registered at each block end, so that the close reads
          // them from flops. The overflow of the macroblock is complete when its last block ends.
          mb_excess <= mb_overflow > mb_free_next ? mb_overflow - mb_free_next : 12'd0;
          mb_left <= mb_free_next > mb_overflow ? mb_free_next - mb_overflow : 12'd0;
          if (place_block == 3'd5) begin
            place <= P_CLOSE;
            close_second <= 1'b0;
          end else begin
            place_block <= place_block + 3'd1;
            dest_addr <= mb_base + 13'(block_offset(place_block + 3'd1));
            dest_left <= 8'd12 + 8'(block_area(place_block + 3'd1));
            block_consumed <= 10'd0;
            place <= P_AREA;
          end
        end

        P_CLOSE: begin
          // the walker waits just before the first block of this macroblock
          walk_block <= 5'(place_mb) * 5'd6 - 5'd1;
          walk_left <= 7'd0;
          read_ptr <= mb_start;
          read_left <= spill_pending == 12'd0 ? mb_overflow - mb_excess + excess_global : mb_overflow;
          back_ptr <= mb_start;
          budget_mb <= mb_overflow - mb_excess;
          budget_global <= spill_pending == 12'd0 ? excess_global : 12'd0;
          dest_kind <= D_MB;
          if (mb_overflow == 12'd0 || mb_free == 12'd0 && (spill_pending != 12'd0 || global_free == 12'd0)) begin
            place <= P_CLOSE_END;
          end else if (mb_free == 12'd0) begin
            place <= P_LOAD_WALKER;
          end else begin
            // Pass 2, then pass 3 into earlier free bits. With pass-3 bits already waiting the rest is copied back
            // behind them, so the spill space stays one run, and otherwise it simply stays where it is.
            place <= P_MOVE;
          end
        end

        P_LOAD_WALKER: begin
          walk_block <= cursor_block;
          walk_addr <= cursor_addr;
          walk_left <= cursor_left;
          dest_kind <= D_GLOBAL;
          place <= P_MOVE;
        end

        P_MOVE: begin
          if (read_go) begin
            read_ptr <= spill_step(read_ptr, 12'(read_take) > read_left ? read_left : 12'(read_take));
            read_left <= 12'(read_take) > read_left ? 12'd0 : read_left - 12'(read_take);
          end
          if (dest_kind != D_BACK && walk_left == 7'd0) begin
            walk_block <= walk_next;
            walk_addr <= free_start(seg_slot, walk_next, walk_next_used);
            walk_left <= block_area(3'(walk_next % 5'd6)) - walk_next_used;
          end
          if (write_go) begin
            if (dest_kind == D_BACK) begin
              back_ptr <= spill_step(back_ptr, 12'(write_count));
            end else begin
              walk_addr <= walk_addr + 13'(write_count);
              walk_left <= walk_left - 7'(write_count);
              used_write <= 1'b1;
              used_index <= walk_block;
              used_data <= block_area(3'(walk_block % 5'd6)) - walk_left + 7'(write_count);
            end
            if (dest_kind == D_MB) begin
              budget_mb <= budget_mb - 12'(write_count);
              if (budget_mb == 12'(write_count)) begin
                if (budget_global != 12'd0) begin
                  place <= P_LOAD_WALKER;
                end else begin
                  dest_kind <= D_BACK;
                end
              end
            end
            if (dest_kind == D_GLOBAL) begin
              budget_global <= budget_global - 12'(write_count);
              if (budget_global == 12'(write_count)) begin
                dest_kind <= D_BACK;
                cursor_block <= walk_block;
                cursor_addr <= walk_addr + 13'(write_count);
                cursor_left <= walk_left - 7'(write_count);
              end
            end
            if (move_done) begin
              place <= P_CLOSE_END;
            end
          end
        end

        P_CLOSE_END: begin
          if (close_second) begin
            spill_head <= spill_step(spill_head, pending_fill);
            spill_pending <= spill_pending - pending_fill;
            if (mb_left > spill_pending) begin
              global_free <= mb_left - spill_pending;
              cursor_block <= walk_block;
              cursor_addr <= walk_addr;
              cursor_left <= walk_left;
            end
            place <= P_MB_DONE;
          end else if (spill_pending == 12'd0) begin
            // free bits left here join the earlier ones, and an excess not placed waits in the spill space
            if (mb_excess == 12'd0) begin
              global_free <= global_free + mb_left;
              if (global_free == 12'd0 && mb_left != 12'd0) begin
                cursor_block <= walk_block;
                cursor_addr <= walk_addr;
                cursor_left <= walk_left;
              end
            end else begin
              spill_pending <= mb_excess - excess_global;
              global_free <= global_free - excess_global;
              spill_head <= spill_step(mb_start, mb_overflow - mb_excess + excess_global);
            end
            place <= P_MB_DONE;
          end else if (mb_left != 12'd0) begin
            // pending pass-3 bits fill what this macroblock has left
            close_second <= 1'b1;
            place <= P_MOVE;
            dest_kind <= D_MB;
            budget_mb <= pending_fill;
            budget_global <= 12'd0;
            read_ptr <= spill_head;
            read_left <= pending_fill;
          end else begin
            spill_pending <= spill_pending + mb_excess;
            place <= P_MB_DONE;
          end
        end

        P_MB_DONE: begin
          // the next macroblock's overflow follows what is pending
          close_second <= 1'b0;
          mb_overflow <= 12'd0;
          mb_free <= 12'd0;
          mb_start <= spill_step(spill_head, spill_pending);
          spill_tail <= spill_step(spill_head, spill_pending);
          if (place_mb == 3'd4) begin
            place <= P_LAST_WORD;
          end else begin
            place_mb <= place_mb + 3'd1;
            place_block <= 3'd0;
            place <= P_BLOCK_START;
          end
        end

        P_LAST_WORD: begin
          place <= P_COMMIT;
        end

        P_COMMIT: begin
          prod_commit <= 1'b1;
          place <= P_IDLE;
        end

        default: begin
          place <= P_IDLE;
        end
      endcase
    end
  end

endmodule
