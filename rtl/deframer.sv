module deframer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic [6:0]  byte_index,
  output logic        block_hold,
  output logic        seg_wr_en,
  output logic [8:0]  seg_wr_addr,
  output logic [15:0] seg_wr_data,
  input  logic        prod_ready,
  input  logic        prod_slot,
  output logic        prod_commit,
  output logic        cfg_open,
  output logic        cfg_wr_en,
  output logic [7:0]  cfg_wr_addr,
  output logic [7:0]  cfg_wr_data,
  output logic        cfg_release,
  output logic        err
);

  localparam logic [2:0] SECTION_VIDEO = 3'd4;
  localparam logic [2:0] SECTION_CONFIG = 3'd7;
  localparam logic [7:0] PAIRS_MAX = 8'd38;
  localparam logic [7:0] LAST_DBN = 8'd134;
  localparam logic [3:0] LAST_DSEQ = 4'd11;

  function automatic logic multiple_of_five(input logic [7:0] value);
    logic [15:0] product;
    logic [7:0]  quotient;
    product = 16'(value) * 16'd205;
    quotient = 8'(product >> 10);
    return value == 8'(quotient * 8'd5);
  endfunction

  logic       odd_byte;
  logic [7:0] id0;
  logic [7:0] id1;
  logic       video_id;
  logic       config_block;
  logic       video_block;
  logic [3:0] dseq;
  logic       segment_open;
  logic [3:0] open_dseq;
  logic [7:0] next_dbn;
  logic [2:0] position;
  logic [7:0] block_base;
  logic [7:0] even_byte;
  logic       segment_closing;
  logic       closing_delay;
  logic [5:0] pair_count;
  logic [5:0] pair_index;
  logic [7:0] pair_address;
  logic       number_byte;
  logic       expected;
  logic       opening;
  logic       accept;
  logic       drop;
  logic       drop_open;
  logic       drop_block;
  logic       second_error;
  logic       pair_byte;
  logic       word_ready;
  logic       block_done;

  assign odd_byte = byte_index[0];
  assign number_byte = byte_valid & (byte_index == 7'd2);
  assign dseq = id1[7:4];

  // segment membership, decided on the block number
  assign expected = segment_open & (dseq == open_dseq) & (byte_data == next_dbn);
  assign opening = multiple_of_five(byte_data) & (byte_data <= LAST_DBN) & (dseq <= LAST_DSEQ) & prod_ready;
  assign accept = number_byte & video_id & (expected | opening);
  assign drop_open = number_byte & video_id & segment_open & ~expected;
  assign drop_block = number_byte & video_id & ~expected & ~opening;
  assign drop = drop_open | drop_block;

  // ID bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id0 <= 8'd0;
      id1 <= 8'd0;
      video_id <= 1'b0;
      config_block <= 1'b0;
    end else if (byte_valid) begin
      if (byte_index == 7'd0) begin
        id0 <= byte_data;
        video_id <= byte_data[7:5] == SECTION_VIDEO;
        config_block <= byte_data[7:5] == SECTION_CONFIG;
      end
      if (byte_index == 7'd1) begin
        id1 <= byte_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      video_block <= 1'b0;
      segment_open <= 1'b0;
      open_dseq <= 4'd0;
      next_dbn <= 8'd0;
      position <= 3'd0;
    end else begin
      if (byte_valid & (byte_index == 7'd0)) begin
        video_block <= 1'b0;
      end
      if (accept) begin
        video_block <= 1'b1;
        segment_open <= 1'b1;
        open_dseq <= dseq;
        next_dbn <= byte_data + 8'd1;
        if (expected) begin
          position <= position + 3'd1;
        end else begin
          position <= 3'd0;
        end
      end else if (drop) begin
        segment_open <= 1'b0;
      end
      if (prod_commit) begin
        segment_open <= 1'b0;
      end
    end
  end

  // the port stops at the next block boundary from the fifth video block
  // until a cycle after the commit, so the next slot's state is known
  // before its first byte is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_closing <= 1'b0;
      closing_delay <= 1'b0;
    end else begin
      closing_delay <= prod_commit;
      if (accept & expected & (position == 3'd3)) begin
        segment_closing <= 1'b1;
      end else if (closing_delay) begin
        segment_closing <= 1'b0;
      end
    end
  end

  assign block_hold = segment_closing | ~prod_ready;

  // block position in the slot
  always_comb begin
    case (position)
      3'd1: block_base = 8'd40;
      3'd2: block_base = 8'd80;
      3'd3: block_base = 8'd120;
      3'd4: block_base = 8'd160;
      default: block_base = 8'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_byte <= 8'd0;
    end else if (byte_valid & ~odd_byte) begin
      even_byte <= byte_data;
    end
  end

  // the first ID word waits for the block number, then takes the write
  // slot that the block number byte leaves free.
  assign word_ready = byte_valid & odd_byte & video_block & (byte_index != 7'd1);
  assign block_done = byte_valid & (byte_index == 7'd79) & video_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_wr_en <= 1'b0;
      seg_wr_addr <= 9'd0;
      seg_wr_data <= 16'd0;
    end else begin
      seg_wr_en <= 1'b0;
      if (accept) begin
        seg_wr_en <= 1'b1;
        seg_wr_addr <= {prod_slot, (expected ? block_base + 8'd40 : 8'd0)};
        seg_wr_data <= {id0, id1};
      end else if (word_ready) begin
        seg_wr_en <= 1'b1;
        seg_wr_addr <= {prod_slot, block_base + {2'b00, byte_index[6:1]}};
        seg_wr_data <= {even_byte, byte_data};
      end
    end
  end

  // commit after the last word of the fifth block
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_commit <= 1'b0;
    end else begin
      prod_commit <= block_done & (position == 3'd4);
    end
  end

  // configuration pairs
  assign pair_byte = byte_valid & config_block & (byte_index > 7'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_count <= 6'd0;
      pair_index <= 6'd0;
      pair_address <= 8'd0;
    end else if (byte_valid & config_block) begin
      if (byte_index == 7'd3) begin
        pair_index <= 6'd0;
        if (byte_data > PAIRS_MAX) begin
          pair_count <= 6'd0;
        end else begin
          pair_count <= byte_data[5:0];
        end
      end else if (pair_byte) begin
        if (~odd_byte) begin
          pair_address <= byte_data;
        end else begin
          pair_index <= pair_index + 6'd1;
        end
      end
    end
  end

  // a packet opens at its count byte and is released whole after its last byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_open <= 1'b0;
      cfg_release <= 1'b0;
      cfg_wr_en <= 1'b0;
      cfg_wr_addr <= 8'd0;
      cfg_wr_data <= 8'd0;
    end else begin
      cfg_open <= byte_valid & config_block & (byte_index == 7'd3);
      cfg_release <= byte_valid & config_block & (byte_index == 7'd79);
      cfg_wr_en <= 1'b0;
      if (pair_byte & odd_byte & (pair_index < pair_count)) begin
        cfg_wr_en <= 1'b1;
        cfg_wr_addr <= pair_address;
        cfg_wr_data <= byte_data;
      end
    end
  end

  // one pulse a drop: a block that ends the open segment and is itself dropped gives two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err <= 1'b0;
      second_error <= 1'b0;
    end else begin
      second_error <= drop_open & drop_block;
      err <= drop | second_error | (byte_valid & config_block & (byte_index == 7'd3) & (byte_data > PAIRS_MAX));
    end
  end

endmodule
