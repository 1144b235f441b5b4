`timescale 1ns/1ps
module reset_test_mode_bypass_tb;

  logic core_clk = 1'b0;
  logic io_clk = 1'b0;
  logic core_pad_n = 1'b0;
  logic io_pad_n = 1'b0;
  logic test_mode = 1'b0;
  logic bist_hold = 1'b0;
  logic [3:0] mux_io_enable = 4'hf;
  wire  core_rst_n;
  wire  io_rst_n;
  wire  core_datapath_rst_n;
  wire  io_datapath_rst_n;
  wire  io_held;
  wire  core_xrst;
  wire  io_xrst;
  int   errors = 0;
  int   seed = 1;
  int   clocks_on = 1;

  // shift and capture clocks, 40 ns and in phase
  always #20.0 if (clocks_on) begin
    core_clk = !core_clk;
    io_clk = !io_clk;
  end

  rst_ctrl dut (
    .core_clk(core_clk),
    .io_clk(io_clk),
    .core_rst_in_n(core_pad_n),
    .io_rst_in_n(io_pad_n),
    .test_mode(test_mode),
    .bist_hold(bist_hold),
    .mux_io_enable(mux_io_enable),
    .core_rst_n(core_rst_n),
    .io_rst_n(io_rst_n),
    .core_datapath_rst_n(core_datapath_rst_n),
    .io_datapath_rst_n(io_datapath_rst_n),
    .io_held(io_held),
    .core_xrst(core_xrst),
    .io_xrst(io_xrst)
  );

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s at %0t", what, $realtime);
    $error("%s", what);
  endtask

  // every domain reset must equal its pad a moment after the pad moves
  task automatic check_follow(input string step);
    #0.2;
    if (core_rst_n !== core_pad_n) fail($sformatf("%s: core reset %b, core pad %b", step, core_rst_n, core_pad_n));
    if (core_datapath_rst_n !== core_pad_n) fail($sformatf("%s: core datapath reset %b, core pad %b", step, core_datapath_rst_n, core_pad_n));
    if (io_rst_n !== io_pad_n) fail($sformatf("%s: io reset %b, io pad %b", step, io_rst_n, io_pad_n));
    if (io_datapath_rst_n !== io_pad_n) fail($sformatf("%s: io datapath reset %b, io pad %b", step, io_datapath_rst_n, io_pad_n));
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // power-on in functional mode, then the board moves to test mode with both pads high
    #50 io_pad_n = 1'b1;
    core_pad_n = 1'b1;
    #400;
    if (!core_rst_n || !io_rst_n || !core_datapath_rst_n || !io_datapath_rst_n) fail("functional reset never released");
    @(negedge core_clk);
    test_mode = 1'b1;
    check_follow("test mode entry");

    // pads held high through capture cycles
    repeat (4) @(posedge core_clk);
    check_follow("pads high");

    // pad pulses at random points of the cycle, both directions, one domain or both
    for (int i = 0; i < 200; i++) begin
      #($urandom % 3700 * 0.01 + 0.3);
      case ($urandom % 3)
        0: core_pad_n = !core_pad_n;
        1: io_pad_n = !io_pad_n;
        default: begin
          core_pad_n = !core_pad_n;
          io_pad_n = !io_pad_n;
        end
      endcase
      check_follow($sformatf("pad step %0d", i));
    end

    // with the clocks stopped the pads still act at once
    core_pad_n = 1'b0;
    io_pad_n = 1'b0;
    check_follow("assert, clocks running");
    clocks_on = 0;
    #100;
    core_pad_n = 1'b1;
    check_follow("core release, clocks stopped");
    io_pad_n = 1'b1;
    check_follow("io release, clocks stopped");
    core_pad_n = 1'b0;
    check_follow("core assert, clocks stopped");
    core_pad_n = 1'b1;
    check_follow("core release again, clocks stopped");
    clocks_on = 1;

    // a bist hold in test mode leaves every reset on its pad
    bist_hold = 1'b1;
    repeat (6) @(posedge io_clk);
    check_follow("hold in test mode");
    bist_hold = 1'b0;

    // back to functional mode, where the release takes the two synchronizer edges again
    @(negedge core_clk);
    test_mode = 1'b0;
    repeat (3) @(posedge core_clk);
    core_pad_n = 1'b0;
    #1;
    core_pad_n = 1'b1;
    #0.2;
    if (core_rst_n !== 1'b0) fail("functional mode: core reset released without a clock edge");
    repeat (2) @(posedge core_clk);
    #0.2;
    if (core_rst_n !== 1'b1) fail("functional mode: core reset not released after two edges");

    if (errors == 0) $display("PASS reset_test_mode_bypass_tb");
    $finish;
  end

endmodule
