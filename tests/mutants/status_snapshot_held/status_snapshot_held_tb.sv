`timescale 1ns/1ps
module status_snapshot_held_tb;

  logic        core_clk = 1'b0;
  logic        io_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        io_rst_n = 1'b0;
  logic        vld_err = 1'b0;
  wire         bist_busy;
  wire         bist_done;
  wire         bist_pass;
  wire  [11:0] bist_fail;
  logic        status_req = 1'b0;
  wire         status_ack;
  wire  [46:0] status_data;
  wire         cmd_ack;
  wire         bist_start;
  wire         bist_stop;
  int          errors = 0;
  int          changes = 0;

  always #4.237 core_clk = !core_clk;
  always #10.0 io_clk = !io_clk;

  status_regs dut (
    .io_clk(io_clk), .io_rst_n(io_rst_n), .parity_err(1'b0), .port_a_err(1'b0),
    .clk(core_clk), .rst_n(core_rst_n), .xrst(1'b0), .malformed_err(1'b0), .vld_err(vld_err),
    .bist_busy(bist_busy), .bist_done(bist_done), .bist_pass(bist_pass), .bist_fail(bist_fail),
    .bist_start(bist_start), .bist_stop(bist_stop),
    .status_req(status_req), .status_ack(status_ack), .status_data(status_data),
    .cmd_req(1'b0), .cmd_start(1'b0), .cmd_stop(1'b0), .cmd_ack(cmd_ack)
  );

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s", what);
    $error("%s", what);
  endtask

  // status inputs step every core_clk cycle, as a bist run and an error burst would move them
  logic        moving = 1'b0;
  logic [14:0] bist_word = 15'd0;

  always @(posedge core_clk) begin
    if (moving) begin
      bist_word <= bist_word + 15'd1;
      vld_err <= !vld_err;
    end
  end

  assign {bist_fail, bist_pass, bist_done, bist_busy} = bist_word;

  // data held while the acknowledge is high
  logic [46:0] held;
  logic        ack_seen = 1'b0;

  always @(posedge core_clk) begin
    #0.5;
    if (status_ack && ack_seen && status_data != held) begin
      changes++;
      if (changes == 1) fail($sformatf("status_data changed from %h to %h while status_ack was high", held, status_data));
    end
    ack_seen = status_ack;
    held = status_data;
  end

  // the snapshot is the state of the inputs when the request was taken
  task automatic read_status(output logic [46:0] value, output logic [14:0] word_at_ack);
    @(negedge core_clk);
    status_req = 1'b1;
    @(posedge status_ack);
    #0.5;
    word_at_ack = bist_word;
    repeat (20) @(posedge core_clk);
    #1;
    value = status_data;
    status_req = 1'b0;
    wait (!status_ack);
    repeat (4) @(posedge core_clk);
  endtask

  logic [46:0] value;
  logic [14:0] word_at_ack;
  logic [7:0]  vld_before;

  initial begin
    #31 io_rst_n = 1'b1;
    #9 core_rst_n = 1'b1;
    #100;

    // still inputs
    bist_word = 15'h5a3c;
    read_status(value, word_at_ack);
    if (value[14:0] != 15'h5a3c) fail($sformatf("bist status %h with still inputs", value[14:0]));

    // inputs moving across three handshakes
    @(negedge core_clk);
    moving = 1'b1;
    for (int i = 0; i < 3; i++) begin
      read_status(value, word_at_ack);
      if (value[14:0] != word_at_ack - 15'd1) begin
        fail($sformatf("bist status %h in the snapshot, %h when status_ack rose", value[14:0], word_at_ack));
      end
    end
    moving = 1'b0;
    #100;

    if (changes != 0) fail($sformatf("status_data changed on %0d core_clk edges with status_ack high", changes));
    if (errors == 0) $display("PASS status_snapshot_held_tb");
    else $fatal(1, "FAIL status_snapshot_held_tb: %0d errors", errors);
    $finish;
  end

endmodule
