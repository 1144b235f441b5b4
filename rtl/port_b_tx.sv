module port_b_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rd_valid,
  input  logic [15:0] rd_data,
  output logic        rd_en,
  output logic [15:0] pb_data,
  output logic        pb_par,
  output logic        pb_valid,
  input  logic        pb_ready
);

  localparam logic [3:0] SEGMENT_HEADER = 4'b1011;
  localparam logic [15:0] ABORT_WORD = 16'hC000;

  logic        abort_pending;
  logic        discarding;
  logic        segment_header;
  logic        room;
  logic        insert_abort;
  logic        drop_word;
  logic        keep_word;
  logic        push;
  logic [15:0] push_data;
  logic [16:0] buffer0;
  logic [16:0] buffer1;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic        load;
  logic        pop;
  logic [16:0] head;

  assign segment_header = rd_data[15:12] == SEGMENT_HEADER;
  assign room = count != 2'd2;

  // abort and resynchronization
  assign insert_abort = abort_pending & room;
  assign drop_word = rd_valid & discarding & ~segment_header;
  assign keep_word = rd_valid & ~abort_pending & room & ~drop_word;
  assign rd_en = drop_word | keep_word;
  assign push = insert_abort | keep_word;
  assign push_data = insert_abort ? ABORT_WORD : rd_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_pending <= 1'b1;
      discarding <= 1'b1;
    end else begin
      if (insert_abort) begin
        abort_pending <= 1'b0;
      end
      if (keep_word) begin
        discarding <= 1'b0;
      end
    end
  end

  // two-word buffer ahead of the pad registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer0 <= 17'd0;
      buffer1 <= 17'd0;
      write_pointer <= 1'b0;
    end else if (push) begin
      write_pointer <= ~write_pointer;
      if (write_pointer) begin
        buffer1 <= {~^push_data, push_data};
      end else begin
        buffer0 <= {~^push_data, push_data};
      end
    end
  end

  // pb_ready goes straight from its pad to the load enable, because a
  // registered copy would need a second word in flight at the receiver.
  assign load = ~pb_valid | pb_ready;
  assign pop = load & (count != 2'd0);
  assign head = read_pointer ? buffer1 : buffer0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      if (push & ~pop) begin
        count <= count + 2'd1;
      end else if (pop & ~push) begin
        count <= count - 2'd1;
      end
    end
  end

  // pad registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_valid <= 1'b0;
      pb_data <= 16'd0;
      pb_par <= 1'b1;
    end else if (load) begin
      pb_valid <= pop;
      if (pop) begin
        pb_data <= head[15:0];
        pb_par <= head[16];
      end
    end
  end

endmodule
