`timescale 1ns/1ps
module infra_async_fifo_tb;

  logic core_clk = 1'b0;
  logic io_clk = 1'b0;
  logic core_rst_pad_n = 1'b0;
  logic io_rst_pad_n = 1'b0;
  wire  core_rst_n;
  wire  io_rst_n;
  wire  core_crossing_rst_n;
  wire  io_crossing_rst_n;
  int   errors = 0;

  localparam logic [15:0] ABORT_WORD = 16'hC000;

  always #4.237 core_clk = !core_clk;
  always #10.0 io_clk = !io_clk;

  // the io-side memory ports lose their clock while the io datapath is in reset, as behind the chip's clock
  // muxes
  wire  io_mem_clk = io_clk & io_rst_n;

  rst_ctrl u_rst_ctrl (
    .core_clk(core_clk),
    .io_clk(io_clk),
    .core_rst_in_n(core_rst_pad_n),
    .io_rst_in_n(io_rst_pad_n),
    .test_mode(1'b0),
    .bist_hold(1'b0),
    .mux_io_enable(4'hf),
    .core_datapath_rst_n(core_rst_n),
    .io_datapath_rst_n(io_rst_n),
    .core_crossing_rst_n(core_crossing_rst_n),
    .io_crossing_rst_n(io_crossing_rst_n)
  );

  // fifo b: core writes, io reads
  logic        b_wr_en;
  logic [15:0] b_wr_data;
  wire         b_wr_full;
  wire         b_rd_valid;
  wire  [15:0] b_rd_data;
  logic        b_rd_en;
  wire         b_mem_wr_en;
  wire  [7:0]  b_mem_wr_addr;
  wire  [15:0] b_mem_wr_data;
  wire         b_mem_rd_en;
  wire  [7:0]  b_mem_rd_addr;
  wire  [15:0] b_mem_rd_data;
  wire  [15:0] b_unused;

  logic        b_segment_end;

  async_fifo u_fifo_b_ctrl (
    .wr_clk(core_clk), .wr_rst_n(core_crossing_rst_n), .wr_logic_rst_n(core_rst_n), .wr_segment_end(b_segment_end),
    .wr_en(b_wr_en && core_rst_n), .wr_data(b_wr_data), .wr_full(b_wr_full),
    .rd_clk(io_clk), .rd_rst_n(io_crossing_rst_n), .rd_logic_rst_n(io_rst_n), .rd_hold(1'b0),
    .rd_valid(b_rd_valid), .rd_data(b_rd_data), .rd_en(b_rd_en && io_rst_n),
    .mem_wr_en(b_mem_wr_en), .mem_wr_addr(b_mem_wr_addr), .mem_wr_data(b_mem_wr_data),
    .mem_rd_en(b_mem_rd_en), .mem_rd_addr(b_mem_rd_addr), .mem_rd_data(b_mem_rd_data)
  );

  sram_2p_256x16 u_fifo_b (
    .a_clk(core_clk), .a_men(b_mem_wr_en), .a_wen(b_mem_wr_en), .a_ren(1'b0), .a_addr(b_mem_wr_addr),
    .a_wdata(b_mem_wr_data), .a_bm(16'hffff), .a_rdata(b_unused),
    .a_bist_en(1'b0), .a_bist_men(1'b0), .a_bist_wen(1'b0), .a_bist_ren(1'b0), .a_bist_addr(8'd0),
    .a_bist_wdata(16'd0), .a_bist_bm(16'hffff),
    .b_clk(io_mem_clk), .b_men(b_mem_rd_en), .b_wen(1'b0), .b_ren(b_mem_rd_en), .b_addr(b_mem_rd_addr),
    .b_wdata(16'd0), .b_bm(16'hffff), .b_rdata(b_mem_rd_data),
    .b_bist_en(1'b0), .b_bist_men(1'b0), .b_bist_wen(1'b0), .b_bist_ren(1'b0), .b_bist_addr(8'd0),
    .b_bist_wdata(16'd0), .b_bist_bm(16'hffff)
  );

  // fifo c: io writes, core reads
  logic        c_wr_en;
  logic [15:0] c_wr_data;
  wire         c_wr_full;
  wire         c_rd_valid;
  wire  [15:0] c_rd_data;
  logic        c_rd_en;
  wire         c_mem_wr_en;
  wire  [7:0]  c_mem_wr_addr;
  wire  [15:0] c_mem_wr_data;
  wire         c_mem_rd_en;
  wire  [7:0]  c_mem_rd_addr;
  wire  [15:0] c_mem_rd_data;
  wire  [15:0] c_unused;

  async_fifo u_fifo_c_ctrl (
    .wr_clk(io_clk), .wr_rst_n(io_crossing_rst_n), .wr_logic_rst_n(io_rst_n), .wr_segment_end(1'b0),
    .wr_en(c_wr_en && io_rst_n), .wr_data(c_wr_data), .wr_full(c_wr_full),
    .rd_clk(core_clk), .rd_rst_n(core_crossing_rst_n), .rd_logic_rst_n(core_rst_n), .rd_hold(1'b0),
    .rd_valid(c_rd_valid), .rd_data(c_rd_data), .rd_en(c_rd_en && core_rst_n),
    .mem_wr_en(c_mem_wr_en), .mem_wr_addr(c_mem_wr_addr), .mem_wr_data(c_mem_wr_data),
    .mem_rd_en(c_mem_rd_en), .mem_rd_addr(c_mem_rd_addr), .mem_rd_data(c_mem_rd_data)
  );

  sram_2p_256x16 u_fifo_c (
    .a_clk(io_mem_clk), .a_men(c_mem_wr_en), .a_wen(c_mem_wr_en), .a_ren(1'b0), .a_addr(c_mem_wr_addr),
    .a_wdata(c_mem_wr_data), .a_bm(16'hffff), .a_rdata(c_unused),
    .a_bist_en(1'b0), .a_bist_men(1'b0), .a_bist_wen(1'b0), .a_bist_ren(1'b0), .a_bist_addr(8'd0),
    .a_bist_wdata(16'd0), .a_bist_bm(16'hffff),
    .b_clk(core_clk), .b_men(c_mem_rd_en), .b_wen(1'b0), .b_ren(c_mem_rd_en), .b_addr(c_mem_rd_addr),
    .b_wdata(16'd0), .b_bm(16'hffff), .b_rdata(c_mem_rd_data),
    .b_bist_en(1'b0), .b_bist_men(1'b0), .b_bist_wen(1'b0), .b_bist_ren(1'b0), .b_bist_addr(8'd0),
    .b_bist_wdata(16'd0), .b_bist_bm(16'hffff)
  );

  // traffic: the writers send segments of a header (0xb000 and a number) and data words (a sequence number),
  // and each reader checks the words against the queue of what was written. The write side's own abort words
  // are expected only after its writer restarts with a segment open; only the crossing reset empties a FIFO.
  int  write_percent = 70;
  int  read_percent = 70;
  int  b_written = 0;
  int  b_read = 0;
  int  c_written = 0;
  int  c_read = 0;
  int  b_aborts = 0;
  int  c_aborts = 0;
  int  crossing_resets = 0;
  logic [15:0] b_expected [$];
  logic [15:0] c_expected [$];
  logic [11:0] b_word = 12'd0;
  logic [11:0] c_word = 12'd0;
  int  b_left = 0;
  int  c_left = 0;
  bit  b_open = 1'b0;
  bit  c_open = 1'b0;

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  // the crossing reset empties both sides
  always @(negedge core_crossing_rst_n or negedge io_crossing_rst_n) begin
    b_expected.delete();
    c_expected.delete();
    b_open = 1'b0;
    c_open = 1'b0;
    crossing_resets++;
  end

  // a writer that restarts with a segment open is owed an abort word ahead of its next word
  always @(negedge core_rst_n) begin
    #0.01;
    if (b_open && core_crossing_rst_n) begin
      b_expected.push_back(ABORT_WORD);
      b_aborts++;
    end
    b_open = 1'b0;
    b_left = 0;
  end

  always @(negedge io_rst_n) begin
    #0.01;
    if (c_open && io_crossing_rst_n) begin
      c_expected.push_back(ABORT_WORD);
      c_aborts++;
    end
    c_open = 1'b0;
    c_left = 0;
  end

  function automatic logic [15:0] next_word(inout int left, inout logic [11:0] number);
    logic [15:0] word;
    if (left == 0) begin
      word = {4'hb, number};
      left = $urandom_range(40, 4);
    end else begin
      word = {4'h0, number};
      left--;
    end
    number++;
    return word;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n && b_wr_en && !b_wr_full) begin
      b_expected.push_back(b_wr_data);
      b_open = 1'b1;
      b_written++;
    end
    if (core_rst_n && b_segment_end) begin
      b_open = 1'b0;
    end
    if (core_rst_n && c_rd_en && c_rd_valid) begin
      if (c_expected.size() == 0) fail($sformatf("fifo c read %h, nothing written", c_rd_data));
      else if (c_rd_data != c_expected[0]) fail($sformatf("fifo c read %h, expected %h", c_rd_data, c_expected[0]));
      if (c_expected.size() != 0) void'(c_expected.pop_front());
      c_read++;
    end
  end

  always @(posedge io_clk) begin
    if (io_rst_n && c_wr_en && !c_wr_full) begin
      c_expected.push_back(c_wr_data);
      c_open = 1'b1;
      c_written++;
    end
    if (io_rst_n && b_rd_en && b_rd_valid) begin
      if (b_expected.size() == 0) fail($sformatf("fifo b read %h, nothing written", b_rd_data));
      else if (b_rd_data != b_expected[0]) fail($sformatf("fifo b read %h, expected %h", b_rd_data, b_expected[0]));
      if (b_expected.size() != 0) void'(b_expected.pop_front());
      b_read++;
    end
  end

  // drive after each edge; a writer or reader in reset does nothing
  always @(posedge core_clk) begin
    #1;
    b_wr_en = core_rst_n && ($urandom_range(99) < write_percent);
    if (b_wr_en) b_wr_data = next_word(b_left, b_word);
    b_segment_end = core_rst_n && b_left == 0 && b_open && $urandom_range(3) == 0;
    c_rd_en = core_rst_n && ($urandom_range(99) < read_percent);
  end

  always @(posedge io_clk) begin
    #1;
    c_wr_en = io_rst_n && ($urandom_range(99) < write_percent);
    if (c_wr_en) c_wr_data = next_word(c_left, c_word);
    b_rd_en = io_rst_n && ($urandom_range(99) < read_percent);
  end

  // every word written before the last crossing reset is read, and none after
  task automatic drain(input string which);
    int saved_write;
    saved_write = write_percent;
    write_percent = 0;
    read_percent = 100;
    #8us;
    if (b_expected.size() != 0) fail($sformatf("%s: fifo b kept %0d words unread", which, b_expected.size()));
    if (c_expected.size() != 0) fail($sformatf("%s: fifo c kept %0d words unread", which, c_expected.size()));
    if (b_rd_valid || c_rd_valid) fail({which, ": a fifo still shows a word"});
    write_percent = saved_write;
    read_percent = 70;
  endtask

  task automatic pulse(ref logic pad, input real low);
    pad = 1'b0;
    #(low * 1ns);
    pad = 1'b1;
  endtask

  initial begin
    b_wr_en = 1'b0;
    b_wr_data = 16'd0;
    b_segment_end = 1'b0;
    c_wr_en = 1'b0;
    c_wr_data = 16'd0;
    b_rd_en = 1'b0;
    c_rd_en = 1'b0;
    #33 io_rst_pad_n = 1'b1;
    #17 core_rst_pad_n = 1'b1;
    #20us;

    // fill to full and drain with slow readers
    read_percent = 10;
    #20us;
    read_percent = 90;
    write_percent = 30;
    #20us;
    read_percent = 70;
    write_percent = 70;
    #10us;

    // 5 ns resets of each domain alone in mid-traffic, off both clock edges: no word lost, an abort word
    // behind a writer that restarts in a segment
    repeat (20) begin
      #($urandom_range(3000, 200) * 1ns + 3.1ns);
      if ($urandom_range(1)) pulse(core_rst_pad_n, 5.0);
      else pulse(io_rst_pad_n, 5.0 + $urandom_range(60));
    end
    drain("resets alone");

    // a writer reset while its fifo is full and the reader stopped: the abort word waits for room
    read_percent = 0;
    #8us;
    pulse(core_rst_pad_n, 40.0);
    pulse(io_rst_pad_n, 60.0);
    #2us;
    read_percent = 70;
    #5us;
    drain("resets with full fifos");

    // two pulses of one domain, the second in the first cycle after the first ends
    #2us;
    pulse(core_rst_pad_n, 6.0);
    @(posedge core_rst_n);
    #4.5;
    pulse(core_rst_pad_n, 6.0);
    #2us;
    drain("two core resets");

    // both resets overlapping empty both fifos
    io_rst_pad_n = 1'b0;
    #12;
    core_rst_pad_n = 1'b0;
    #30;
    io_rst_pad_n = 1'b1;
    #9;
    core_rst_pad_n = 1'b1;
    #200;
    if (b_wr_full || c_wr_full) fail("a write side not open after both resets");
    #10us;
    drain("both resets");

    if (b_read < 3000 || c_read < 3000) fail($sformatf("too little traffic: b %0d c %0d", b_read, c_read));
    if (b_aborts < 3 || c_aborts < 3) fail($sformatf("too few abort words: b %0d c %0d", b_aborts, c_aborts));
    if (crossing_resets < 2) fail("no crossing reset after power-up");
    $display("fifo b: %0d written, %0d read, %0d abort words; fifo c: %0d written, %0d read, %0d abort words",
             b_written, b_read, b_aborts, c_written, c_read, c_aborts);
    if (errors == 0) $display("PASS infra_async_fifo_tb");
    else $display("FAIL infra_async_fifo_tb: %0d errors", errors);
    $finish;
  end

endmodule
