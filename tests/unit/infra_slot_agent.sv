`timescale 1ns/1ps
module infra_slot_agent #(
  parameter string NAME = "slots",
  parameter bit REDO = 1'b0
) (
  input  logic prod_clk,
  input  logic prod_rst_n,
  input  logic prod_keep_rst_n,
  input  logic cons_clk,
  input  logic cons_rst_n,
  input  logic cons_keep_rst_n,
  output int   errors,
  output int   delivered
);

  logic prod_ready;
  logic prod_slot;
  logic prod_commit = 1'b0;
  logic cons_valid;
  logic cons_slot;
  logic cons_release = 1'b0;

  slot_xfer #(.REDO_AFTER_CONSUMER_RESET(REDO)) dut (
    .prod_clk(prod_clk),
    .prod_rst_n(prod_keep_rst_n),
    .prod_ready(prod_ready),
    .prod_slot(prod_slot),
    .prod_commit(prod_commit),
    .cons_clk(cons_clk),
    .cons_rst_n(cons_rst_n),
    .cons_keep_rst_n(cons_keep_rst_n),
    .cons_hold(1'b0),
    .cons_valid(cons_valid),
    .cons_slot(cons_slot),
    .cons_commit(cons_release),
    .cons_release(cons_release)
  );

  // slot contents: a token, or -1 while the producer writes it
  int token [2] = '{0, 0};
  int next_token = 1;
  int last_token = 0;
  bit resend_allowed = 1'b0;
  int fill_left = 0;
  int fill_slot = 0;
  int send_left = 0;
  int send_token = 0;
  int redo_token = 0;
  int released_token = 0;
  int crossing_resets = 0;
  int crossing_seen = 0;
  int redo_crossing = 0;
  int lost = 0;

  initial begin
    errors = 0;
    delivered = 0;
  end

  task automatic fail(input string what);
    errors++;
    $error("%s: %s", NAME, what);
  endtask

  // producer fills a slot over a random number of cycles, then commits it
  always @(posedge prod_clk or negedge prod_rst_n) begin
    if (!prod_rst_n) begin
      // a commit that the reset meets before its edge never happens
      if (prod_commit) begin
        next_token--;
        token[fill_slot] = -1;
      end
      fill_left = 0;
      prod_commit <= 1'b0;
    end else begin
      prod_commit <= 1'b0;
      if (fill_left > 0) begin
        if (cons_valid && cons_slot == fill_slot[0]) fail($sformatf("slot %0d written while the consumer holds it", fill_slot));
        if (prod_slot != fill_slot[0]) fail("prod_slot moved during a fill");
        token[fill_slot] = -1;
        fill_left--;
        if (fill_left == 0) begin
          token[fill_slot] = next_token;
          next_token++;
          prod_commit <= 1'b1;
        end
      end else if (prod_ready && !prod_commit) begin
        fill_slot = prod_slot;
        fill_left = $urandom_range(12, 1);
      end
    end
  end

  // only the crossing reset empties the slots; a reset of one side alone loses no committed token
  always @(negedge prod_keep_rst_n or negedge cons_keep_rst_n) begin
    crossing_resets++;
  end

  // consumer reads the slot it owns and sees the same token throughout
  always @(posedge cons_clk or negedge cons_rst_n) begin
    if (!cons_rst_n) begin
      // a release still waiting for its edge is not taken, so the slot is owned again after the reset
      if (REDO && (send_left > 0 || cons_release)) begin
        redo_token = send_token;
        redo_crossing = crossing_resets;
      end
      // without redo the slot being sent is dropped
      if (!REDO && send_left > 0) last_token = send_token;
      else if (!REDO && cons_valid && token[cons_slot] > 0) last_token = token[cons_slot];
      send_left = 0;
      cons_release <= 1'b0;
      resend_allowed = 1'b1;
    end else begin
      if (cons_valid && cons_release) released_token = send_token;
      cons_release <= 1'b0;
      if (cons_valid && !cons_release) begin
        if (send_left == 0) begin
          send_token = token[cons_slot];
          send_left = $urandom_range(16, 1);
          if (send_token <= 0) fail($sformatf("slot %0d handed over holding %0d", cons_slot, send_token));
          if (REDO && send_token > 0 && send_token <= released_token) begin
            fail($sformatf("slot %0d handed over again with token %0d, released up to token %0d", cons_slot, send_token,
                           released_token));
          end
          if (REDO && redo_token != 0 && send_token != redo_token && redo_crossing == crossing_resets) begin
            fail($sformatf("token %0d was cut by a consumer reset and not taken again (got %0d)", redo_token, send_token));
          end
          redo_token = 0;
          if (send_token < last_token || (send_token == last_token && !resend_allowed)) begin
            fail($sformatf("token %0d after %0d", send_token, last_token));
          end
          if (send_token > last_token + 1) begin
            if (crossing_seen == crossing_resets) begin
              fail($sformatf("token %0d after %0d, a committed slot lost", send_token, last_token));
            end
            lost += send_token - last_token - 1;
            last_token = send_token - 1;
          end
          crossing_seen = crossing_resets;
        end
        if (token[cons_slot] != send_token) fail($sformatf("slot %0d changed while owned", cons_slot));
        send_left--;
        if (send_left == 0) begin
          cons_release <= 1'b1;
          last_token = send_token;
          resend_allowed = 1'b0;
          delivered++;
        end
      end
    end
  end

endmodule
