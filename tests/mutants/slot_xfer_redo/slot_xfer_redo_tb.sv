`timescale 1ns/1ps
module slot_xfer_redo_tb;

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

  // input slots: the deframer side on io_clk, the decoder on core_clk
  logic prod_ready;
  logic prod_slot;
  logic prod_commit = 1'b0;
  logic cons_valid;
  logic cons_slot;
  logic cons_release = 1'b0;

  slot_xfer #(.REDO_AFTER_CONSUMER_RESET(1'b1)) dut (
    .prod_clk(io_clk),
    .prod_rst_n(io_crossing_rst_n),
    .prod_ready(prod_ready),
    .prod_slot(prod_slot),
    .prod_commit(prod_commit),
    .cons_clk(core_clk),
    .cons_rst_n(core_datapath_rst_n),
    .cons_keep_rst_n(core_crossing_rst_n),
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
  int cut_token = 0;
  int errors = 0;
  int delivered = 0;
  int redone = 0;
  int fill_left = 0;
  int fill_slot = 0;
  int hold_left = 0;
  int owned_token = 0;
  int age = 0;
  int reset_age = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 5) begin
      $display("FAIL slot_xfer_redo_tb: %s at %0t", what, $time);
      $error("%s", what);
    end
  endtask

  // producer: fills the offered slot and commits it once it is ready
  always @(posedge io_clk or negedge io_datapath_rst_n) begin
    if (!io_datapath_rst_n) begin
      fill_left = 0;
      prod_commit <= 1'b0;
    end else begin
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
        fill_left = $urandom_range(6, 1);
        token[fill_slot] = -1;
      end
    end
  end

  // consumer: a slot held at a consumer reset is taken again first, otherwise every token once and in order
  always @(posedge core_clk or negedge core_datapath_rst_n) begin
    if (!core_datapath_rst_n) begin
      if (hold_left > 0) cut_token = owned_token;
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
          if (cut_token != 0 && owned_token != cut_token) begin
            fail($sformatf("token %0d cut by a consumer reset was not taken again (took %0d)", cut_token, owned_token));
          end else if (owned_token != expected) begin
            fail($sformatf("slot %0d handed over holding token %0d, expected %0d", cons_slot, owned_token, expected));
          end
          if (cut_token != 0) redone++;
          cut_token = 0;
          hold_left = $urandom_range(80, 40);
          age = 0;
        end
        age++;
        if (token[cons_slot] != owned_token) begin
          fail($sformatf("slot %0d changed while the consumer holds it", cons_slot));
        end
        hold_left--;
        if (hold_left == 0) cons_release <= 1'b1;
      end
    end
  end

  // a hand-over that stops for good is a failure, not a hang
  initial begin
    int last = -1;
    forever begin
      #20us;
      if (delivered == last) begin
        fail($sformatf("no slot delivered for 20 us after %0d", delivered));
        $fatal(1, "the hand-over stopped");
      end
      last = delivered;
    end
  end

  initial begin
    #31 io_pad_n = 1'b1;
    #13 core_pad_n = 1'b1;
    #3us;

    // Resets fall well inside a hold. A reset a few cycles after a release can hand the released slot over
    // again, because its done level has not yet reached the producer.
    repeat (40) begin
      reset_age = $urandom_range(35, 25);
      @(posedge core_clk iff (hold_left > 1 && age == reset_age));
      #1;
      core_pad_n = 1'b0;
      #($urandom_range(30, 5) * 1ns);
      core_pad_n = 1'b1;
      #($urandom_range(3000, 500) * 1ns);
    end
    #5us;

    if (redone < 20) fail($sformatf("only %0d slots taken again after a consumer reset", redone));
    if (delivered < 100) fail($sformatf("only %0d slots delivered", delivered));
    if (errors == 0) begin
      $display("PASS slot_xfer_redo_tb: %0d slots delivered, %0d taken again after a consumer reset", delivered, redone);
      $finish;
    end else begin
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
