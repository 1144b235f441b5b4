module chroma_conv
  import dv_tables_pkg::*;
(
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
  output logic        chroma_done
);

  localparam int XW = 17;
  localparam int MW = 14;
  localparam int HW = 17;

  typedef enum logic [2:0] {
    IDLE,
    VERTICAL,
    STORE_DRAIN,
    MERGE,
    MERGE_DRAIN,
    EMIT
  } phase_t;

  typedef enum logic [1:0] {
    NONE,
    SOURCE,
    SUM
  } kind_t;

  typedef struct packed {
    kind_t      kind;
    logic       pass_b;
    logic       first;
    logic       last;
    logic [2:0] index;
    logic [2:0] line;
    logic       lane;
    logic       dc;
    logic       mode;
    logic       half;
    logic       second;
  } token_t;

  typedef struct packed {
    logic       valid;
    logic       high;
    logic [3:0] word;
    logic       lost;
  } read_t;

  typedef struct packed {
    logic       valid;
    logic       vertical;
    logic       pass_b;
    logic       first;
    logic       last;
    logic [2:0] line;
  } step_t;

  // coefficient index 8 x row + column back to its scan position
  function automatic logic [5:0] scan_of(input logic mode, input logic [5:0] index);
    logic [5:0] result;
    result = 6'd0;
    for (int k = 0; k < 64; k++) begin
      if ((mode ? zigzag_248(6'(k)) : zigzag_88(6'(k))) == index) begin
        result = 6'(k);
      end
    end
    return result;
  endfunction

  // rows of the vertical matrices and columns of the horizontal matrix that are zero throughout
  function automatic logic [7:0] rows_used();
    logic [7:0] used;
    used = 8'd0;
    for (int mode = 0; mode < 2; mode++) begin
      for (int half = 0; half < 2; half++) begin
        for (int row = 0; row < 8; row++) begin
          for (int col = 0; col < 8; col++) begin
            if (mv_coef(1'(mode), 1'(half), 3'(row), 3'(col)) != 16'sd0) begin
              used[row] = 1'b1;
            end
          end
        end
      end
    end
    return used;
  endfunction

  function automatic logic [7:0] columns_used();
    logic [7:0] used;
    used = 8'd0;
    for (int k = 0; k < 8; k++) begin
      for (int m = 0; m < 8; m++) begin
        if (mh_coef(3'(k), 3'(m)) != 16'sd0) begin
          used[m] = 1'b1;
        end
      end
    end
    return used;
  endfunction

  function automatic logic [2:0] first_of(input logic [7:0] mask);
    logic [2:0] result;
    result = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (mask[i]) begin
        result = 3'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [2:0] last_of(input logic [7:0] mask);
    logic [2:0] result;
    result = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (mask[i]) begin
        result = 3'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [2:0] next_of(input logic [7:0] mask, input logic [2:0] value);
    logic [2:0] result;
    result = last_of(mask);
    for (int i = 7; i >= 0; i--) begin
      if (mask[i] && 3'(i) > value) begin
        result = 3'(i);
      end
    end
    return result;
  endfunction

  // rank of a used row among the used rows, which places its sums in the scratch words
  function automatic logic [2:0] rank_of(input logic [7:0] mask, input logic [2:0] value);
    logic [2:0] result;
    result = 3'd0;
    for (int i = 0; i < 8; i++) begin
      if (mask[i] && 3'(i) < value) begin
        result = result + 3'd1;
      end
    end
    return result;
  endfunction

  // a source column that no horizontal coefficient uses is not converted, and a row that no vertical
  // matrix produces stays zero, so it has no sum and no merge row
  localparam logic [7:0] ROW_USED = rows_used();
  localparam logic [7:0] COLUMN_USED = columns_used();
  localparam logic [2:0] FIRST_COLUMN = first_of(COLUMN_USED);
  localparam logic [2:0] LAST_COLUMN = last_of(COLUMN_USED);
  localparam logic [2:0] FIRST_ROW = first_of(ROW_USED);
  localparam logic [2:0] LAST_ROW = last_of(ROW_USED);

  // scratch word pair and lane half of a used row
  function automatic logic [1:0] pair_of(input logic [2:0] value);
    logic [2:0] rank;
    rank = rank_of(ROW_USED, value);
    return rank[2:1];
  endfunction

  function automatic logic second_of(input logic [2:0] value);
    logic [2:0] rank;
    rank = rank_of(ROW_USED, value);
    return rank[0];
  endfunction

  localparam logic [2:0] STORE_WORDS = 3'(pair_of(LAST_ROW)) + 3'd1;

  // coefficient width of unit u over row u of the vertical and horizontal matrices, which sizes its multiplier
  function automatic int coef_bits(input logic [2:0] unit);
    int largest;
    int bits;
    largest = 0;
    for (int mode = 0; mode < 2; mode++) begin
      for (int half = 0; half < 2; half++) begin
        for (int col = 0; col < 8; col++) begin
          if (int'(mv_coef(1'(mode), 1'(half), unit, 3'(col))) > largest) begin
            largest = int'(mv_coef(1'(mode), 1'(half), unit, 3'(col)));
          end
          if (-int'(mv_coef(1'(mode), 1'(half), unit, 3'(col))) > largest) begin
            largest = -int'(mv_coef(1'(mode), 1'(half), unit, 3'(col)));
          end
        end
      end
    end
    for (int col = 0; col < 8; col++) begin
      if (int'(mh_coef(unit, 3'(col))) > largest) begin
        largest = int'(mh_coef(unit, 3'(col)));
      end
      if (-int'(mh_coef(unit, 3'(col))) > largest) begin
        largest = -int'(mh_coef(unit, 3'(col)));
      end
    end
    bits = 1;
    while ((1 << (bits - 1)) <= largest) begin
      bits++;
    end
    return bits;
  endfunction

  // lanes of an output word whose row no vertical matrix produces
  function automatic logic [3:0] zero_lanes(input logic [3:0] word);
    logic [3:0] result;
    logic [5:0] index;
    for (int i = 0; i < 4; i++) begin
      index = zigzag_88({word, 2'(i)});
      result[i] = ~ROW_USED[index[5:3]];
    end
    return result;
  endfunction

  // pair held by the converter
  logic        slot;
  logic        half;
  logic        edge_mb;
  logic [2:0]  mb;
  logic [3:0]  modes;
  logic [7:0]  classes;
  logic        block_cb;

  // block sequencer
  phase_t      phase;
  logic [2:0]  column;
  logic        pass_b;
  logic [2:0]  step;
  logic [2:0]  row;
  logic [2:0]  merge_step;
  logic        sums_stored;
  logic        last_ready;
  logic        pipeline_busy;
  logic        vertical_issue;
  logic        vertical_stall;
  logic        merge_request;
  logic        merge_issue;
  logic        merge_advance;
  logic        merge_end;
  logic        source_mode;
  logic        source_half;
  logic [1:0]  source_block;
  logic [5:0]  scan;
  token_t      issued;
  token_t      stage1;
  token_t      stage2;
  token_t      stage3;
  token_t      merged;
  step_t       product_step;
  step_t       sum_step;

  // store writes of the column sums, merge outputs into the pair slot, output words
  logic [2:0]  store_left;
  logic [2:0]  store_column;
  logic [1:0]  store_pair;
  logic        store_go;
  logic        merge_go;
  logic        emit_go;
  logic [3:0]  output_left;
  logic [2:0]  output_row;
  logic [2:0]  output_column;
  logic        emit_active;
  logic        emit_port_b;
  logic        emit_slot;
  logic        emit_cb;
  logic [2:0]  emit_mb;
  logic [1:0]  emit_class;
  logic        emit_issuing;
  logic [3:0]  emit_word;
  logic        emit_high;
  logic [3:0]  emit_expected;
  logic        emit_low_ok;
  logic        emit_loaded;
  logic        emit_req;
  logic        emit_free;
  logic        emit_issue;
  logic        emit_match;
  logic        emit_accept;
  logic        emit_replay;
  logic        emit_done;
  read_t       read_issued;
  read_t       read1;
  read_t       read2;
  read_t       read3;

  assign source_block = {pass_b & ~edge_mb, block_cb};
  assign source_mode = modes[source_block];
  assign source_half = edge_mb ? pass_b : half;
  assign scan = scan_of(source_mode, {step, column});

  assign pipeline_busy = (stage1.kind != NONE) | (stage2.kind != NONE) | (stage3.kind != NONE) | product_step.valid | sum_step.valid;

  // the last step of a pass of source B overwrites the held pair, so it waits for the store writes of the
  // column before
  assign vertical_stall = pass_b & (step == 3'd7) & (store_left != 3'd0);
  assign vertical_issue = (phase == VERTICAL) & ~vertical_stall;

  // an unused column has no coefficient and no read but keeps its step, which spaces the rows for the eight
  // output writes. The last column of a row is read only once its word is in the store.
  assign last_ready = sums_stored | ((store_left != 3'd0) & (store_pair > pair_of(row)));
  assign merge_request = (phase == MERGE) & COLUMN_USED[merge_step] & ((merge_step != LAST_COLUMN) | last_ready);
  assign merge_issue = merge_go & fill_wr_grant;
  assign merge_advance = (phase == MERGE) & (~COLUMN_USED[merge_step] | merge_issue);
  assign merge_end = (phase == MERGE_DRAIN) & ~pipeline_busy & (output_left == 4'd0) & ~emit_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      slot <= 1'b0;
      half <= 1'b0;
      edge_mb <= 1'b0;
      mb <= 3'd0;
      modes <= 4'd0;
      classes <= 8'd0;
      block_cb <= 1'b0;
      column <= 3'd0;
      pass_b <= 1'b0;
      step <= 3'd0;
      row <= 3'd0;
      merge_step <= 3'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (pair_valid & ~pair_release) begin
            phase <= VERTICAL;
            slot <= pair_slot;
            half <= pair_half;
            edge_mb <= pair_edge;
            mb <= pair_mb;
            modes <= pair_modes;
            classes <= pair_classes;
            block_cb <= 1'b0;
            column <= FIRST_COLUMN;
            pass_b <= 1'b0;
            step <= 3'd0;
          end
        end

        VERTICAL: begin
          if (vertical_issue) begin
            step <= step + 3'd1;
            if (step == 3'd7) begin
              pass_b <= ~pass_b;
              if (pass_b) begin
                column <= next_of(COLUMN_USED, column);
                if (column == LAST_COLUMN) begin
                  phase <= STORE_DRAIN;
                end
              end
            end
          end
        end

        // merge tokens enter the read pipeline one stage late, so the last source token must have left
        // stage 1
        STORE_DRAIN: begin
          if (stage1.kind == NONE) begin
            phase <= MERGE;
            row <= FIRST_ROW;
            merge_step <= 3'd0;
          end
        end

        MERGE: begin
          if (merge_advance) begin
            merge_step <= merge_step + 3'd1;
            if (merge_step == 3'd7) begin
              row <= next_of(ROW_USED, row);
              if (row == LAST_ROW) begin
                phase <= MERGE_DRAIN;
              end
            end
          end
        end

        // the Cr words are read on port A while Cb runs. The Cb words are read on port B, and the slot is
        // released after the last of them.
        MERGE_DRAIN: begin
          if (merge_end) begin
            if (block_cb) begin
              phase <= EMIT;
            end else begin
              phase <= VERTICAL;
              block_cb <= 1'b1;
              column <= FIRST_COLUMN;
              pass_b <= 1'b0;
              step <= 3'd0;
            end
          end
        end

        default: begin
          if (emit_accept & (read3.word == 4'd0)) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // source tokens pass the read request, memory and data stages, and a merge read enters at the memory stage
  always_comb begin
    issued = '0;
    if (vertical_issue) begin
      issued.kind = SOURCE;
      issued.pass_b = pass_b;
      issued.first = step == 3'd0;
      issued.last = step == 3'd7;
      issued.index = step;
      issued.line = column;
      issued.lane = scan[0];
      issued.dc = scan == 6'd0;
      issued.mode = source_mode;
      issued.half = source_half;
    end
  end

  always_comb begin
    merged = stage1;
    if (merge_issue) begin
      merged = '0;
      merged.kind = SUM;
      merged.first = merge_step == FIRST_COLUMN;
      merged.last = merge_step == LAST_COLUMN;
      merged.index = merge_step;
      merged.line = row;
      merged.second = second_of(row);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1 <= issued;
      stage2 <= merged;
      stage3 <= stage2;
    end
  end

  // the operand is the source value, with the DC as twice the 9-bit dc, or the sum or difference of the two
  // sources of one row. The units of even output column take the even operand.
  logic [15:0]          source_word;
  logic signed [XW-1:0] source_value;
  logic [15:0]          sum_a;
  logic [15:0]          sum_b;
  logic signed [XW-1:0] both;
  logic signed [XW-1:0] apart;
  logic signed [XW-1:0] operand_even;
  logic signed [XW-1:0] operand_odd;
  logic signed [XW-1:0] x_even;
  logic signed [XW-1:0] x_odd;
  logic                 operand_en;
  logic                 operand_clk;

  assign source_word = stage3.lane ? chroma_rdata[31:16] : chroma_rdata[15:0];
  assign source_value = stage3.dc ? XW'({{7{source_word[8]}}, source_word[8:0], 1'b0}) : XW'($signed(source_word));
  assign sum_a = stage3.second ? fill_rdata[47:32] : fill_rdata[15:0];
  assign sum_b = stage3.second ? fill_rdata[63:48] : fill_rdata[31:16];
  assign both = XW'($signed(sum_a)) + XW'($signed(sum_b));
  assign apart = XW'($signed(sum_a)) - XW'($signed(sum_b));
  assign operand_even = (stage3.kind == SOURCE) ? source_value : (stage3.index[0] ? apart : both);
  assign operand_odd = (stage3.kind == SOURCE) ? source_value : (stage3.index[0] ? both : apart);
  assign operand_en = stage3.kind != NONE;

  clk_gate u_operand_gate (
    .clk(clk),
    .enable(operand_en),
    .test_enable(test_mode),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_even <= '0;
      x_odd <= '0;
    end else begin
      x_even <= operand_even;
      x_odd <= operand_odd;
    end
  end

  // product and accumulate steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_step <= '0;
      sum_step <= '0;
    end else begin
      product_step.valid <= operand_en;
      product_step.vertical <= stage3.kind == SOURCE;
      product_step.pass_b <= stage3.pass_b;
      product_step.first <= stage3.first;
      product_step.last <= stage3.last;
      product_step.line <= stage3.line;
      sum_step <= product_step;
    end
  end

  logic hold_en;
  logic row_done;
  logic column_done;

  assign column_done = sum_step.valid & sum_step.vertical & sum_step.pass_b & sum_step.last;
  assign row_done = sum_step.valid & ~sum_step.vertical & sum_step.last;
  assign hold_en = sum_step.valid & sum_step.last & ~(sum_step.vertical & sum_step.pass_b);

  // unit u takes row u of the vertical matrices and output column u of the merge
  logic [HW-1:0] held [8];
  logic [15:0]   held_a [8];
  logic [15:0]   held_b [8];

  for (genvar u = 0; u < 8; u++) begin : gen_mac
    localparam int UW = coef_bits(3'(u));

    logic signed [UW-1:0] m;

    assign m = (stage3.kind == SOURCE) ? UW'(mv_coef(stage3.mode, stage3.half, 3'(u), stage3.index)) : UW'(mh_coef(3'(u), stage3.index));

    mac_unit #(
      .MW(UW),
      .FRAC(CONV_FRAC_BITS),
      .PAIR(ROW_USED[u])
    ) u_mac (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .x(u % 2 == 0 ? x_even : x_odd),
      .m(m),
      .operand_en(operand_en),
      .product_en(product_step.valid),
      .accumulate_en(sum_step.valid),
      .first(sum_step.first),
      .hold_en(hold_en),
      .pair_en(column_done),
      .held(held[u]),
      .held_a(held_a[u]),
      .held_b(held_b[u])
    );
  end

  // store word 480 + 4 c + p holds both sources of the p-th pair of used rows in column c
  logic [63:0] store_word;

  always_comb begin
    store_word = 64'd0;
    for (int r = 0; r < 8; r++) begin
      if (ROW_USED[r] && pair_of(3'(r)) == store_pair) begin
        if (second_of(3'(r))) begin
          store_word[63:32] = {held_b[r], held_a[r]};
        end else begin
          store_word[31:0] = {held_b[r], held_a[r]};
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_left <= 3'd0;
      store_column <= 3'd0;
      store_pair <= 2'd0;
      sums_stored <= 1'b0;
    end else begin
      if (column_done) begin
        store_left <= STORE_WORDS;
        store_column <= sum_step.line;
        store_pair <= 2'd0;
      end else if (store_go & fill_wr_grant) begin
        store_left <= store_left - 3'd1;
        store_pair <= store_pair + 2'd1;
      end
      if (phase == VERTICAL) begin
        sums_stored <= 1'b0;
      end else if (store_go & fill_wr_grant & (store_left == 3'd1) & (store_column == LAST_COLUMN)) begin
        sums_stored <= 1'b1;
      end
    end
  end

  // merge outputs, saturated, go one a cycle into the slot's source A block of this output block at their
  // scan positions
  logic [HW-1:0] output_raw;
  logic [15:0]   output_value;
  logic [15:0]   output_magnitude;
  logic [5:0]    output_scan;
  logic          ac_above;

  assign output_raw = held[output_column];
  assign output_value = $signed(output_raw) > 17'sd32767 ? 16'h7fff : ($signed(output_raw) < -17'sd32768 ? 16'h8000 : output_raw[15:0]);
  assign output_magnitude = output_value[15] ? -output_value : output_value;
  assign output_scan = scan_of(1'b0, {output_row, output_column});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_left <= 4'd0;
      output_row <= 3'd0;
      output_column <= 3'd0;
      ac_above <= 1'b0;
    end else begin
      if (row_done) begin
        output_left <= 4'd8;
        output_row <= sum_step.line;
        output_column <= 3'd0;
      end else if (output_left != 4'd0) begin
        output_left <= output_left - 4'd1;
        output_column <= output_column + 3'd1;
      end
      if (phase == VERTICAL) begin
        ac_above <= 1'b0;
      end else if ((output_left != 4'd0) & (output_scan != 6'd0) & (output_magnitude > 16'd255)) begin
        ac_above <= 1'b1;
      end
    end
  end

  // class of the output block, fixed when its words start
  logic [1:0] class_a;
  logic [1:0] class_b;
  logic [1:0] block_class;

  assign class_a = block_cb ? classes[3:2] : classes[1:0];
  assign class_b = edge_mb ? class_a : (block_cb ? classes[7:6] : classes[5:4]);
  assign block_class = class_a > class_b ? class_a : class_b;

  // output words 15 down to 1, then word 0 with the DC slot. A word whose read lost port A to the expander,
  // or that arrives while the last word still waits for the store, is read again from its low half.
  assign emit_issue = emit_issuing & ~emit_replay;
  assign emit_free = ~emit_req | emit_go & fill_wr_grant;
  assign emit_match = read3.valid & ~read3.lost & (read3.word == emit_expected) & ~emit_loaded;
  assign emit_accept = emit_match & read3.high & emit_low_ok & emit_free;
  assign emit_replay = read3.valid & read3.high & (read3.word == emit_expected) & ~emit_loaded & ~emit_accept;
  assign emit_done = emit_loaded & emit_go & fill_wr_grant;

  always_comb begin
    read_issued = '0;
    read_issued.valid = emit_issue;
    read_issued.high = emit_high;
    read_issued.word = emit_word;
  end

  // the expander's write takes port A in the cycle the read reaches it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read1 <= '0;
      read2 <= '0;
      read3 <= '0;
    end else begin
      read1 <= read_issued;
      read2 <= read1;
      read2.lost <= ~emit_port_b & chroma_a_busy;
      read3 <= read2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_a_rd_en <= 1'b0;
      chroma_a_rd_addr <= 8'd0;
    end else begin
      chroma_a_rd_en <= emit_issue & ~emit_port_b;
      chroma_a_rd_addr <= {emit_slot, 1'b0, emit_cb, emit_word, emit_high};
    end
  end

  // pair slot port B for source reads, merge output writes and Cb word reads
  logic [15:0] write_value;
  logic        write_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chroma_en <= 1'b0;
      chroma_wen <= 1'b0;
      chroma_addr <= 8'd0;
      write_value <= 16'd0;
      write_high <= 1'b0;
    end else begin
      chroma_en <= (issued.kind != NONE) | (output_left != 4'd0) | (emit_issue & emit_port_b);
      chroma_wen <= output_left != 4'd0;
      if (output_left != 4'd0) begin
        chroma_addr <= {slot, 1'b0, block_cb, output_scan[5:1]};
        write_value <= output_value;
        write_high <= output_scan[0];
      end else if (emit_issue & emit_port_b) begin
        chroma_addr <= {emit_slot, 1'b0, emit_cb, emit_word, emit_high};
      end else begin
        chroma_addr <= {slot, source_block, scan[5:1]};
      end
    end
  end

  assign chroma_wdata = {write_value, write_value};
  assign chroma_bm = {{16{write_high}}, {16{~write_high}}};

  logic [31:0]        read_data;
  logic [31:0]        low_half;
  logic               low_clk;
  logic               data_clk;
  logic [63:0]        word_value;
  logic [3:0]         word_zero;
  logic [15:0]        lane_value [4];
  logic signed [16:0] dc_half;
  logic [8:0]         dc_limited;
  logic [8:0]         emit_addr;
  logic [63:0]        emit_data;

  assign read_data = emit_port_b ? chroma_rdata : chroma_a_rdata;

  clk_gate u_low_gate (
    .clk(clk),
    .enable(emit_match & ~read3.high),
    .test_enable(test_mode),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_half <= 32'd0;
    end else begin
      low_half <= read_data;
    end
  end

  assign word_zero = zero_lanes(read3.word);
  assign lane_value[0] = word_zero[0] ? 16'd0 : low_half[15:0];
  assign lane_value[1] = word_zero[1] ? 16'd0 : low_half[31:16];
  assign lane_value[2] = word_zero[2] ? 16'd0 : read_data[15:0];
  assign lane_value[3] = word_zero[3] ? 16'd0 : read_data[31:16];
  assign dc_half = (17'($signed(lane_value[0])) + 17'sd1) >>> 1;
  assign dc_limited = dc_half > 17'sd255 ? 9'd255 : (dc_half < -17'sd256 ? 9'h100 : dc_half[8:0]);

  always_comb begin
    word_value = {lane_value[3], lane_value[2], lane_value[1], lane_value[0]};
    if (read3.word == 4'd0) begin
      word_value[15:0] = {4'd0, 1'b0, emit_class, dc_limited};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_active <= 1'b0;
      emit_port_b <= 1'b0;
      emit_slot <= 1'b0;
      emit_cb <= 1'b0;
      emit_mb <= 3'd0;
      emit_class <= 2'd0;
      emit_issuing <= 1'b0;
      emit_word <= 4'd0;
      emit_high <= 1'b0;
      emit_expected <= 4'd0;
      emit_low_ok <= 1'b0;
      emit_loaded <= 1'b0;
      emit_req <= 1'b0;
      emit_addr <= 9'd0;
      pair_release <= 1'b0;
    end else begin
      pair_release <= emit_accept & (read3.word == 4'd0) & emit_cb;
      if (merge_end) begin
        emit_active <= 1'b1;
        emit_port_b <= block_cb;
        emit_slot <= slot;
        emit_cb <= block_cb;
        emit_mb <= mb;
        emit_class <= ac_above ? 2'd3 : block_class;
        emit_issuing <= 1'b1;
        emit_word <= 4'd15;
        emit_high <= 1'b0;
        emit_expected <= 4'd15;
        emit_loaded <= 1'b0;
      end else if (emit_replay) begin
        emit_issuing <= 1'b1;
        emit_word <= emit_expected;
        emit_high <= 1'b0;
      end else if (emit_issue) begin
        emit_high <= ~emit_high;
        if (emit_high) begin
          emit_word <= emit_word - 4'd1;
          if (emit_word == 4'd0) begin
            emit_issuing <= 1'b0;
          end
        end
      end
      if (emit_match & ~read3.high) begin
        emit_low_ok <= 1'b1;
      end else if (emit_accept | emit_replay) begin
        emit_low_ok <= 1'b0;
      end
      if (emit_accept) begin
        emit_expected <= emit_expected - 4'd1;
        emit_loaded <= read3.word == 4'd0;
        emit_req <= 1'b1;
        emit_addr <= {emit_mb, 6'd0} + {1'b0, emit_mb, 5'd0} + {2'd0, 2'b10, emit_cb, read3.word};
      end else if (emit_go & fill_wr_grant) begin
        emit_req <= 1'b0;
      end
      if (emit_done) begin
        emit_loaded <= 1'b0;
        emit_active <= 1'b0;
      end
    end
  end

  clk_gate u_data_gate (
    .clk(clk),
    .enable(emit_accept),
    .test_enable(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_data <= 64'd0;
    end else begin
      emit_data <= word_value;
    end
  end

  // one request to the store at a time, merge reads first, then column sums, then output words. The writes
  // of the last column take the empty merge steps, each word before the rows that read it.
  assign merge_go = merge_request;
  assign store_go = (store_left != 3'd0) & ~merge_go;
  assign emit_go = emit_req & ~store_go & ~merge_go;
  assign fill_wr_req = store_go | merge_go | emit_go;
  assign fill_rd = merge_go;
  assign fill_wr_addr = merge_go ? {4'b1111, merge_step, pair_of(row)} : (store_left != 3'd0 ? {4'b1111, store_column, store_pair} : emit_addr);
  assign fill_wr_data = store_left != 3'd0 ? store_word : emit_data;
  assign chroma_done = emit_done & emit_cb;

endmodule
