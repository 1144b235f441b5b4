module port_d_tx (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cons_valid,
  input  logic        cons_slot,
  output logic        cons_commit,
  output logic        cons_release,

  output logic        out_rd_en,
  output logic [8:0]  out_rd_addr,
  input  logic [15:0] out_rdata,

  output logic [7:0]  pd_data,
  output logic        pd_valid,
  output logic        pd_sob,
  input  logic        pd_ready
);

  localparam int SLOT_WORDS = 193;
  localparam int SLOT_BYTES = 385;
  localparam int BLOCK_BYTES = 77;

  logic        sending;
  logic [8:0]  slot_base;
  logic [7:0]  read_count;
  logic [1:0]  read_pipe;
  logic [15:0] buffer_word [4];
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;
  logic [2:0]  buffer_count;
  logic [2:0]  buffer_claimed;
  logic        byte_low;
  logic [8:0]  byte_count;
  logic [6:0]  block_byte;
  logic        load_byte;
  logic        take_word;
  logic        last_byte;
  logic        read_request;

  // reads in flight and buffered words never exceed the buffer
  assign buffer_claimed = buffer_count + {2'b00, read_pipe[0]} + {2'b00, read_pipe[1]};
  assign read_request = sending && read_count != 8'(SLOT_WORDS) && buffer_claimed < 3'd4;
  assign out_rd_en = read_request;
  assign out_rd_addr = slot_base + {1'b0, read_count};

  // the segment is committed to the pins once byte 0 has moved
  assign cons_commit = pd_valid && pd_ready && byte_count == 9'd1;

  // output byte register
  assign load_byte = sending && buffer_count != 3'd0 && (!pd_valid || pd_ready);
  assign last_byte = byte_count == 9'(SLOT_BYTES - 1);
  assign take_word = load_byte && (byte_low || last_byte);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      slot_base <= 9'd0;
      read_count <= 8'd0;
      read_pipe <= 2'b00;
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      buffer_count <= 3'd0;
      byte_low <= 1'b0;
      byte_count <= 9'd0;
      block_byte <= 7'd0;
      pd_data <= 8'd0;
      pd_valid <= 1'b0;
      pd_sob <= 1'b0;
      cons_release <= 1'b0;
    end else begin
      cons_release <= 1'b0;
      read_pipe <= {read_pipe[0], read_request};

      if (!sending && cons_valid && !cons_release && !pd_valid) begin
        sending <= 1'b1;
        slot_base <= cons_slot ? 9'(SLOT_WORDS) : 9'd0;
        read_count <= 8'd0;
        byte_count <= 9'd0;
        block_byte <= 7'd0;
        byte_low <= 1'b0;
      end

      if (read_request) begin
        read_count <= read_count + 8'd1;
      end

      if (read_pipe[1]) begin
        buffer_word[buffer_tail] <= out_rdata;
        buffer_tail <= buffer_tail + 2'd1;
      end

      if (read_pipe[1] && !take_word) begin
        buffer_count <= buffer_count + 3'd1;
      end else if (!read_pipe[1] && take_word) begin
        buffer_count <= buffer_count - 3'd1;
      end

      if (take_word) begin
        buffer_head <= buffer_head + 2'd1;
      end

      if (pd_valid && pd_ready) begin
        pd_valid <= 1'b0;
      end

      if (load_byte) begin
        pd_data <= byte_low ? buffer_word[buffer_head][7:0] : buffer_word[buffer_head][15:8];
        pd_valid <= 1'b1;
        pd_sob <= block_byte == 7'd0;
        byte_low <= !byte_low;
        byte_count <= byte_count + 9'd1;
        if (block_byte == 7'(BLOCK_BYTES - 1)) begin
          block_byte <= 7'd0;
        end else begin
          block_byte <= block_byte + 7'd1;
        end
        if (last_byte) begin
          sending <= 1'b0;
        end
      end

      // the slot goes back only once its last byte has left the port
      if (!sending && pd_valid && pd_ready && byte_count == 9'(SLOT_BYTES)) begin
        cons_release <= 1'b1;
        byte_count <= 9'd0;
      end
    end
  end

endmodule
