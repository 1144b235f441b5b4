`timescale 1ns/1ps
module slot_xfer_held_tb;

  logic core_clk = 1'b0;
  logic io_clk = 1'b0;
  logic core_pad_n = 1'b0;
  logic io_pad_n = 1'b0;
  wire  core_rst_n;
  wire  io_rst_n;
  wire  core_datapath_rst_n;
  wire  io_datapath_rst_n;
  wire  io_held;
  wire  core_crossing_rst_n;
  wire  io_crossing_rst_n;

  always #4.237 core_clk = !core_clk;
  always #10.0 io_clk = !io_clk;

  rst_ctrl u_rst_ctrl (
    .core_clk(core_clk),
    .io_clk(io_clk),
    .core_rst_in_n(core_pad_n),
    .io_rst_in_n(io_pad_n),
    .test_mode(1'b0),
    .bist_hold(1'b0),
    .mux_io_enable(4'hf),
    .core_rst_n(core_rst_n),
    .io_rst_n(io_rst_n),
    .core_datapath_rst_n(core_datapath_rst_n),
    .io_datapath_rst_n(io_datapath_rst_n),
    .io_held(io_held),
    .core_crossing_rst_n(core_crossing_rst_n),
    .io_crossing_rst_n(io_crossing_rst_n)
  );

  // output slots: the encoder side on core_clk, port D on io_clk
  logic prod_ready;
  logic prod_slot;
  logic prod_commit = 1'b0;
  logic cons_valid;
  logic cons_slot;
  logic cons_release = 1'b0;

  slot_xfer dut (
    .prod_clk(core_clk),
    .prod_rst_n(core_crossing_rst_n),
    .prod_ready(prod_ready),
    .prod_slot(prod_slot),
    .prod_commit(prod_commit),
    .cons_clk(io_clk),
    .cons_rst_n(io_datapath_rst_n),
    .cons_keep_rst_n(io_crossing_rst_n),
    .cons_hold(1'b0),
    .cons_valid(cons_valid),
    .cons_slot(cons_slot),
    .cons_commit(cons_release),
    .cons_release(cons_release)
  );

  // slot contents as tokens, -1 while the producer writes
  int token [2] = '{0, 0};
  int next_token = 1;
  int expected = 1;
  int errors = 0;
  int delivered = 0;
  int fill_left = 0;
  int fill_slot = 0;
  int hold_left = 0;
  int owned_token = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 5) begin
      $display("FAIL slot_xfer_held_tb: %s at %0t", what, $time);
      $error("%s", what);
    end
  endtask

  // producer: fills the offered slot in a few cycles and commits it at once
  always @(posedge core_clk or negedge core_datapath_rst_n) begin
    if (!core_datapath_rst_n) begin
      fill_left = 0;
      prod_commit <= 1'b0;
    end else begin
      if (prod_ready && cons_valid && cons_slot == prod_slot) begin
        fail($sformatf("slot %0d offered to the producer while the consumer holds it", prod_slot));
      end

      if (prod_commit) begin
        if (prod_ready) begin
          token[fill_slot] = next_token;
          next_token++;
          prod_commit <= 1'b0;
        end
      end else if (fill_left > 0) begin
        if (cons_valid && cons_slot == fill_slot[0]) begin
          fail($sformatf("slot %0d written while the consumer holds it", fill_slot));
        end
        token[fill_slot] = -1;
        fill_left--;
        if (fill_left == 0) prod_commit <= 1'b1;
      end else if (prod_ready) begin
        fill_slot = prod_slot;
        fill_left = $urandom_range(4, 1);
        token[fill_slot] = -1;
      end
    end
  end

  // consumer: holds each slot far longer than a fill and sees every token once, in order
  always @(posedge io_clk or negedge io_datapath_rst_n) begin
    if (!io_datapath_rst_n) begin
      hold_left = 0;
      cons_release <= 1'b0;
    end else begin
      if (cons_valid && cons_release) begin
        expected++;
        delivered++;
      end
      cons_release <= 1'b0;
      if (cons_valid && !cons_release) begin
        if (hold_left == 0) begin
          owned_token = token[cons_slot];
          if (owned_token != expected) begin
            fail($sformatf("slot %0d handed over holding token %0d, expected %0d", cons_slot, owned_token, expected));
          end
          hold_left = $urandom_range(120, 30);
        end
        if (token[cons_slot] != owned_token) begin
          fail($sformatf("slot %0d changed while the consumer holds it", cons_slot));
        end
        hold_left--;
        if (hold_left == 0) cons_release <= 1'b1;
      end
    end
  end

  initial begin
    #31 io_pad_n = 1'b1;
    #13 core_pad_n = 1'b1;
    #200us;

    if (delivered < 50) fail($sformatf("only %0d slots delivered", delivered));
    if (errors == 0) begin
      $display("PASS slot_xfer_held_tb: %0d slots delivered", delivered);
      $finish;
    end else begin
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
