module decode_ports_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        clk;
  logic        rst_n;
  logic [7:0]  pa_data;
  logic        pa_valid;
  logic        pa_ready;
  logic        block_hold;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [6:0]  byte_index;
  logic        rd_valid;
  logic [15:0] rd_data;
  logic        rd_en;
  logic [15:0] pb_data;
  logic        pb_par;
  logic        pb_valid;
  logic        pb_ready;

  logic [15:0] fifo [256];
  int          fifo_head;
  int          fifo_tail;
  logic [15:0] expected [$];
  logic [7:0]  next_byte;
  logic [7:0]  next_out;
  int          out_index;
  int          errors;
  int          taken;
  int          hold_violations;
  int          cycle;
  int          stall;

  port_a_rx u_port_a_rx (
    .clk(clk),
    .rst_n(rst_n),
    .pa_data(pa_data),
    .pa_valid(pa_valid),
    .pa_ready(pa_ready),
    .block_hold(block_hold),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_index(byte_index)
  );

  port_b_tx u_port_b_tx (
    .clk(clk),
    .rst_n(rst_n),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_en(rd_en),
    .pb_data(pb_data),
    .pb_par(pb_par),
    .pb_valid(pb_valid),
    .pb_ready(pb_ready)
  );

  initial begin
    clk = 1'b0;
    forever #10 clk = ~clk;
  end

  // fifo b read side, first word fall-through
  assign rd_valid = fifo_head != fifo_tail;
  assign rd_data = fifo[fifo_head % 256];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rd_en) begin
      if (!rd_valid) begin
        errors++;
        $display("rd_en on an empty fifo");
      end else begin
        fifo_head <= fifo_head + 1;
      end
    end
  end

  // port b receiver
  always @(posedge clk) begin
    if (pb_valid && pb_ready) begin
      if (^{pb_par, pb_data} !== 1'b1) begin
        errors++;
        $display("parity error on %04x", pb_data);
      end
      if (expected.size() == 0) begin
        errors++;
        $display("unexpected word %04x", pb_data);
      end else begin
        if (pb_data !== expected[0]) begin
          errors++;
          $display("got %04x expected %04x", pb_data, expected[0]);
        end
        void'(expected.pop_front());
      end
    end
  end

  always @(posedge clk) begin
    pb_ready <= ($urandom % 100) >= stall;
  end

  // port a source: a counting byte stream, one byte a cycle while ready
  always @(posedge clk) begin
    if (rst_n) begin
      if (pa_valid && pa_ready) begin
        taken <= taken + 1;
        next_byte <= next_byte + 8'd1;
        pa_data <= next_byte + 8'd1;
      end
    end
  end

  // port a checker: no byte lost or repeated, framing from the first byte after reset
  always @(posedge clk) begin
    if (byte_valid) begin
      if (byte_data !== next_out) begin
        errors++;
        $display("port a byte %02x expected %02x", byte_data, next_out);
      end
      if (int'(byte_index) != out_index % 80) begin
        errors++;
        $display("port a index %0d expected %0d", byte_index, out_index % 80);
      end
      if (block_hold && byte_index == 7'd0 && out_index > 0) begin
        hold_violations++;
      end
      next_out <= byte_data + 8'd1;
      out_index <= out_index + 1;
    end
  end

  task automatic reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    if (pa_ready !== 1'b0 || pb_valid !== 1'b0) begin
      errors++;
      $display("port open during reset");
    end
    rst_n = 1'b1;
  endtask

  task automatic push_words(input logic [15:0] words [$], input bit expect_them);
    foreach (words[i]) begin
      fifo[fifo_tail % 256] = words[i];
      fifo_tail = fifo_tail + 1;
      if (expect_them) begin
        expected.push_back(words[i]);
      end
    end
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((expected.size() != 0 || fifo_head != fifo_tail) && guard < 5000) begin
      @(posedge clk);
      guard++;
    end
    if (guard == 5000) begin
      errors++;
      $display("port b did not drain: %0d expected words left", expected.size());
    end
  endtask

  initial begin
    logic [15:0] words [$];
    errors = 0;
    fifo_head = 0;
    fifo_tail = 0;
    taken = 0;
    hold_violations = 0;
    cycle = 0;
    stall = 0;
    out_index = 0;
    next_byte = 8'h00;
    next_out = 8'h00;
    pa_data = 8'h00;
    pa_valid = 1'b1;
    block_hold = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);

    // pa_valid is high through the release, so the first byte moves on the first ready edge
    expected.push_back(16'hC000);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);

    // io reset in mid-block: framing restarts at the next accepted byte
    reset_pulse(2);
    @(posedge clk);
    out_index = 0;
    next_out = next_byte;
    expected.push_back(16'hC000);
    repeat (117) @(posedge clk);

    // block hold: the port stops at a block boundary and loses nothing
    block_hold = 1'b1;
    repeat (200) @(posedge clk);
    if (hold_violations != 0) begin
      errors++;
      $display("%0d blocks started under hold", hold_violations);
    end
    if (out_index % 80 != 0) begin
      errors++;
      $display("held at index %0d, not at a block boundary", out_index % 80);
    end
    block_hold = 1'b0;
    repeat (50) @(posedge clk);
    pa_valid = 1'b0;
    wait_drained();

    // port b: words before the first segment header are discarded
    words = '{16'h0123, 16'h9000, 16'hA340};
    push_words(words, 1'b0);
    words = '{16'hB058, 16'hA120, 16'h8004, 16'h0101, 16'h9000};
    push_words(words, 1'b1);
    stall = 40;
    wait_drained();

    // a core reset leaves port b alone: the abort word that fifo b's write side adds passes like any word,
    // and the segment follows again in full
    words = '{16'hB060, 16'hA120, 16'h8004, 16'h0201, 16'hC000, 16'hB060, 16'hA120, 16'h8004, 16'h0201, 16'h9000};
    push_words(words, 1'b1);
    wait_drained();

    // io reset with words waiting and pb_ready high in the first cycle after it
    words = '{16'h0101, 16'h9000, 16'hB070, 16'hA000};
    push_words(words, 1'b0);
    stall = 0;
    reset_pulse(2);
    expected.delete();
    expected.push_back(16'hC000);
    expected.push_back(16'hB070);
    expected.push_back(16'hA000);
    wait_drained();

    if (errors != 0) begin
      $error("%0d errors", errors);
    end else begin
      $display("PASS ports: %0d port a bytes", taken);
    end
    $finish;
  end

endmodule
