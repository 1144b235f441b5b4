module port_c_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset,
  input  logic [15:0] pc_data,
  input  logic        pc_par,
  input  logic        pc_valid,
  output logic        pc_ready,
  output logic        wr_en,
  output logic [15:0] wr_data,
  input  logic        wr_full,
  input  logic        wr_room,
  output logic        parity_err
);

  localparam logic [3:0] SEGMENT_HEADER = 4'b1011;
  localparam logic [15:0] ABORT_WORD = 16'hC000;

  logic [15:0] in_data;
  logic        in_par;
  logic        in_taken;
  logic        parity_good;
  logic        segment_header;
  logic        discarding;
  logic        push;
  logic [15:0] push_data;
  logic        pop;
  logic [15:0] entry0;
  logic [15:0] entry1;
  logic [15:0] entry2;
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;

  // pad registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= 16'd0;
      in_par <= 1'b0;
      in_taken <= 1'b0;
    end else begin
      in_data <= pc_data;
      in_par <= pc_par;
      in_taken <= pc_valid & pc_ready;
    end
  end

  // parity and resynchronization
  assign parity_good = ^{in_data, in_par};
  assign segment_header = in_data[15:12] == SEGMENT_HEADER;
  assign push = in_taken & (parity_good ? (~discarding | segment_header) : ~discarding);
  assign push_data = parity_good ? in_data : ABORT_WORD;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discarding <= 1'b1;
      parity_err <= 1'b0;
    end else begin
      parity_err <= in_taken & ~parity_good;
      if (in_taken & ~parity_good) begin
        discarding <= 1'b1;
      end else if (in_taken & segment_header) begin
        discarding <= 1'b0;
      end
    end
  end

  // three-word queue ahead of FIFO C
  // pc_ready is registered, so a decision on one edge still lets a word in on the next
  // edge and one more behind it; the queue keeps room for both. The port opens only while FIFO C has room
  // for those and the words ahead of them, so no word waits in the queue, where an io reset would drop it.
  // While the core restarts the port closes, and the words already let in go on into FIFO C.
  assign pop = (count != 2'd0) & ~wr_full;
  assign wr_en = pop;

  always_comb begin
    case (read_pointer)
      2'd1: wr_data = entry1;
      2'd2: wr_data = entry2;
      default: wr_data = entry0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry0 <= 16'd0;
      entry1 <= 16'd0;
      entry2 <= 16'd0;
    end else if (push) begin
      case (write_pointer)
        2'd1: entry1 <= push_data;
        2'd2: entry2 <= push_data;
        default: entry0 <= push_data;
      endcase
    end
  end

  always_comb begin
    count_next = count;
    if (push & ~pop) begin
      count_next = count + 2'd1;
    end else if (pop & ~push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
      pc_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count_next;
      pc_ready <= (count_next <= 2'd1) & wr_room & ~core_reset;
    end
  end

endmodule
