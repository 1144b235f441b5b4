module async_fifo (
  input  wire         wr_clk,
  input  wire         wr_rst_n,
  input  wire         wr_logic_rst_n,
  input  wire         wr_segment_end,
  input  wire         wr_en,
  input  wire  [15:0] wr_data,
  output logic        wr_full,
  output logic        wr_room,

  input  wire         rd_clk,
  input  wire         rd_rst_n,
  input  wire         rd_logic_rst_n,
  input  wire         rd_hold,
  output logic        rd_valid,
  output logic [15:0] rd_data,
  input  wire         rd_en,

  output logic        mem_wr_en,
  output logic [7:0]  mem_wr_addr,
  output logic [15:0] mem_wr_data,
  output logic        mem_rd_en,
  output logic [7:0]  mem_rd_addr,
  input  wire  [15:0] mem_rd_data
);

  localparam logic [15:0] ABORT_WORD = 16'hC000;

  logic [8:0]  wr_bin;
  logic [8:0]  wr_gray;
  logic [8:0]  wr_bin_next;
  logic [8:0]  wr_gray_next;
  logic [8:0]  rd_gray_wr;
  logic [8:0]  rd_bin_wr;
  logic [8:0]  wr_used;
  logic [8:0]  rd_bin;
  logic [8:0]  rd_fetch_gray;
  logic [8:0]  rd_bin_next;
  logic [8:0]  rd_done;
  logic [8:0]  rd_done_next;
  logic [8:0]  rd_gray;
  logic [8:0]  wr_gray_rd;
  logic        fifo_empty;
  logic        read_stage1;
  logic        read_stage2;
  logic [2:0]  held_count;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [15:0] held_data [4];
  logic        pop;
  logic        full;
  logic        segment_open;
  logic        abort_pending;
  logic        write_abort;
  logic        write_word;

  // write side, kept through a reset of the writer alone; the abort word waits for the writer's release,
  // since an io reset stops the clock of the io-side memory ports
  assign write_abort = abort_pending && !full && wr_logic_rst_n;
  assign wr_full = full || abort_pending;
  assign write_word = wr_en && !wr_full;
  assign mem_wr_en = write_abort || write_word;
  assign mem_wr_addr = wr_bin[7:0];
  assign mem_wr_data = abort_pending ? ABORT_WORD : wr_data;
  assign wr_bin_next = wr_bin + {8'd0, mem_wr_en};
  assign wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= 9'd0;
      wr_gray <= 9'd0;
      full <= 1'b1;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_gray_next;
      full <= wr_gray_next == {~rd_gray_wr[8:7], rd_gray_wr[6:0]};
    end
  end

  // a writer that restarts in mid-segment leaves an abort word behind the part it wrote; the reset level is
  // sampled, and it lasts at least two edges of wr_clk
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      segment_open <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (write_abort || wr_segment_end) begin
        segment_open <= 1'b0;
      end else if (write_word && wr_data != ABORT_WORD) begin
        segment_open <= 1'b1;
      end

      if (write_abort) begin
        abort_pending <= 1'b0;
      end else if (!wr_logic_rst_n && segment_open) begin
        abort_pending <= 1'b1;
      end
    end
  end

  cdc_sync #(.WIDTH(9)) u_sync_rd_gray (
    .clk(wr_clk),
    .rst_n(wr_rst_n),
    .data_in(rd_gray),
    .data_out(rd_gray_wr)
  );

  // room for four more words, counted before this edge's write, as the writer's flow control needs
  always_comb begin
    rd_bin_wr[8] = rd_gray_wr[8];
    for (int b = 7; b >= 0; b--) begin
      rd_bin_wr[b] = rd_bin_wr[b + 1] ^ rd_gray_wr[b];
    end
  end

  assign wr_used = wr_bin - rd_bin_wr;
  assign wr_room = wr_used <= 9'd252;

  // read side, words fetched ahead into four holding registers; when bist holds the write side its pointer
  // jumps to zero, and the read side's hold arrives through a synchronizer of the same depth one cycle before
  // the first read issued from that pointer could reach the holding registers. An entry is freed only when it
  // is taken, so a reader that restarts fetches again from the first word not taken: an io reset stops the
  // clock of the io-side memory ports, and reads in flight then return no data.
  cdc_sync #(.WIDTH(9)) u_sync_wr_gray (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .data_in(wr_gray),
    .data_out(wr_gray_rd)
  );

  assign fifo_empty = rd_fetch_gray == wr_gray_rd;
  assign mem_rd_en = rd_logic_rst_n && !fifo_empty
                     && (held_count + {2'd0, read_stage1} + {2'd0, read_stage2} < 3'd4);
  assign mem_rd_addr = rd_bin[7:0];
  assign rd_bin_next = rd_bin + {8'd0, mem_rd_en};
  assign rd_valid = (held_count != 3'd0) && rd_logic_rst_n && !rd_hold;
  assign rd_data = held_data[head];
  assign pop = rd_en && rd_valid;
  assign rd_done_next = rd_done + {8'd0, pop};

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= 9'd0;
      rd_fetch_gray <= 9'd0;
      rd_done <= 9'd0;
      rd_gray <= 9'd0;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      held_count <= 3'd0;
      head <= 2'd0;
      tail <= 2'd0;
    end else if (!rd_logic_rst_n) begin
      rd_bin <= rd_done;
      rd_fetch_gray <= rd_gray;
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      held_count <= 3'd0;
      head <= 2'd0;
      tail <= 2'd0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_fetch_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      rd_done <= rd_done_next;
      rd_gray <= rd_done_next ^ (rd_done_next >> 1);
      read_stage1 <= mem_rd_en;
      read_stage2 <= read_stage1;
      held_count <= held_count + {2'd0, read_stage2} - {2'd0, pop};
      if (read_stage2) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (read_stage2) begin
      held_data[tail] <= mem_rd_data;
    end
  end

endmodule
