`timescale 1ns / 1ps

module encfront_port_c_tb;

  localparam int DEPTH = 8;
  localparam logic [15:0] ABORT_WORD = 16'hC000;

  logic        io_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        xrst = 1'b0;
  logic [15:0] pc_data = 16'd0;
  logic        pc_par = 1'b1;
  logic        pc_valid = 1'b0;
  logic        pc_ready;
  logic        wr_en;
  logic [15:0] wr_data;
  logic        wr_full;
  logic        parity_err;

  always #10.0 io_clk = ~io_clk;

  port_c_rx u_dut (
    .clk(io_clk),
    .rst_n(rst_n),
    .core_reset(xrst),
    .pc_data(pc_data),
    .pc_par(pc_par),
    .pc_valid(pc_valid),
    .pc_ready(pc_ready),
    .wr_en(wr_en),
    .wr_data(wr_data),
    .wr_full(wr_full),
    .wr_room(fifo_count <= DEPTH - 4),
    .parity_err(parity_err)
  );

  // small FIFO stand-in, drained at a varying rate so that it fills
  int fifo_count = 0;
  int drain_percent = 50;

  assign wr_full = fifo_count >= DEPTH;

  // reference: words taken on an edge, resynchronized at segment headers
  logic [15:0] expected [$];
  logic        discarding = 1'b1;
  int          taken = 0;
  int          written = 0;
  int          errors_seen = 0;
  int          errors_expected = 0;
  int          aborts = 0;
  int          headers_after_reset = 0;
  logic        in_reset;

  assign in_reset = ~rst_n;

  // a core reset closes pc_ready at the next edge
  logic xrst_edge = 1'b0;

  always @(posedge io_clk) begin
    xrst_edge <= xrst;
  end

  always @(negedge io_clk) begin
    if (pc_valid && pc_ready && !in_reset) begin
      logic good;
      good = ^{pc_data, pc_par};
      taken++;
      if (!good) begin
        errors_expected++;
        if (!discarding) begin
          expected.push_back(ABORT_WORD);
        end
        discarding = 1'b1;
      end else if (pc_data[15:12] == 4'hB) begin
        discarding = 1'b0;
        expected.push_back(pc_data);
      end else if (!discarding) begin
        expected.push_back(pc_data);
      end
    end
    if ((~rst_n | xrst_edge) && pc_ready) begin
      $error("pc_ready high during a reset");
    end
  end

  always @(posedge io_clk) begin
    if (wr_en) begin
      if (wr_full) begin
        $error("write into a full FIFO");
      end
      if (expected.size() == 0) begin
        $error("unexpected word %h", wr_data);
      end else begin
        logic [15:0] head;
        head = expected.pop_front();
        if (head !== wr_data) begin
          $error("word %0d: got %h, expected %h", written, wr_data, head);
        end
      end
      if (wr_data == ABORT_WORD) begin
        aborts++;
      end
      written++;
    end
    if (parity_err) begin
      errors_seen++;
    end
    if (fifo_count > 0 && $urandom_range(99) < drain_percent) begin
      fifo_count = fifo_count - 1;
    end
    if (wr_en) begin
      fifo_count = fifo_count + 1;
    end
  end

  // source: segments of random words, a few with bad parity
  int   bad_percent = 3;
  int   index = 0;
  logic hold_header = 1'b0;
  logic stop = 1'b0;

  function automatic logic [15:0] next_word(int n);
    if (n % 40 == 0) begin
      return 16'hB000 | 16'(n % 97 << 3);
    end
    return 16'($urandom);
  endfunction

  always @(posedge io_clk) begin
    if (pc_valid && pc_ready && !in_reset) begin
      index++;
    end
    if (hold_header) begin
      pc_valid <= 1'b1;
      pc_data <= 16'hB123;
      pc_par <= ~^16'hB123;
    end else if (pc_valid && !pc_ready) begin
      pc_valid <= 1'b1;
    end else if (!stop && $urandom_range(99) < 80) begin
      logic [15:0] word;
      word = next_word(index);
      pc_valid <= 1'b1;
      pc_data <= word;
      pc_par <= ($urandom_range(99) < bad_percent) ? ^word : ~^word;
    end else begin
      pc_valid <= 1'b0;
    end
  end

  // a reset drops the words in flight and empties FIFO C, as the crossing reset does
  task automatic flush();
    expected.delete();
    fifo_count = 0;
    discarding = 1'b1;
  endtask

  initial begin
    repeat (3) @(posedge io_clk);
    rst_n <= 1'b1;

    // traffic with a FIFO that fills
    repeat (2000) @(posedge io_clk);
    drain_percent = 95;
    repeat (1000) @(posedge io_clk);

    // io reset alone in mid-traffic, asserted between edges
    drain_percent = 60;
    @(posedge io_clk);
    #3;
    rst_n = 1'b0;
    flush();
    repeat (4) @(posedge io_clk);

    // a header waits on the pins, taken on the first edge after the release
    hold_header = 1'b1;
    @(negedge io_clk);
    rst_n = 1'b1;
    @(negedge io_clk);
    if (!pc_ready) begin
      $error("pc_ready low in the first cycle after the reset");
    end
    @(posedge io_clk);
    hold_header = 1'b0;
    repeat (2) @(posedge io_clk);
    if (written == 0 || expected.size() > 4) begin
      $error("header after the reset not written");
    end
    repeat (1000) @(posedge io_clk);

    // a core reset in mid-traffic closes the port, and the words already taken go on into the fifo
    @(negedge io_clk);
    xrst = 1'b1;
    repeat (3) @(posedge io_clk);
    @(negedge io_clk);
    xrst = 1'b0;
    repeat (1500) @(posedge io_clk);

    drain_percent = 100;
    stop = 1'b1;
    repeat (20) @(posedge io_clk);
    if (expected.size() != 0) begin
      $error("%0d words never written", expected.size());
    end
    if (errors_seen != errors_expected) begin
      $error("%0d parity pulses, %0d bad words taken", errors_seen, errors_expected);
    end
    $display("%0d words taken, %0d written, %0d aborts, %0d parity errors", taken, written, aborts, errors_seen);
    $finish;
  end

endmodule
