`timescale 1ns/1ps
module infra_rst_tb;

  logic core_clk = 1'b0;
  logic io_clk = 1'b0;
  logic core_pad_n = 1'b0;
  logic io_pad_n = 1'b0;
  logic test_mode = 1'b0;
  logic bist_hold = 1'b0;
  logic [3:0] mux_io_enable = 4'h0;
  wire  core_rst_n;
  wire  io_rst_n;
  wire  core_datapath_rst_n;
  wire  io_datapath_rst_n;
  wire  io_held;
  wire  core_xrst;
  wire  io_xrst;
  wire  core_crossing_rst_n;
  wire  io_crossing_rst_n;
  int   errors = 0;

  always #4.237 core_clk = !core_clk;
  always #10.0 io_clk = !io_clk;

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
    .core_crossing_rst_n(core_crossing_rst_n),
    .io_crossing_rst_n(io_crossing_rst_n),
    .core_xrst(core_xrst),
    .io_xrst(io_xrst)
  );

  // clock mux io halves: off io_clk once held during a run, back on otherwise, as after an io reset
  logic run_select = 1'b0;
  logic [1:0] mux_delay;

  always @(posedge io_clk or negedge io_rst_n) begin
    if (!io_rst_n) begin
      mux_io_enable <= 4'h0;
      mux_delay <= 2'd0;
    end else if (run_select && io_held) begin
      mux_io_enable <= 4'h0;
      mux_delay <= 2'd0;
    end else if (mux_delay != 2'd3) begin
      mux_delay <= mux_delay + 2'd1;
    end else begin
      mux_io_enable <= 4'hf;
    end
  end

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  // crossing resets change only on their own clock edges
  realtime core_edge;
  realtime io_edge;
  always @(posedge core_clk) core_edge = $realtime;
  always @(posedge io_clk) io_edge = $realtime;
  always @(core_xrst) if (core_datapath_rst_n && $realtime - core_edge > 0.5) fail($sformatf("core_xrst moved off a core_clk edge at %0t", $realtime));
  always @(io_xrst) if (io_datapath_rst_n && $realtime - io_edge > 0.5) fail($sformatf("io_xrst moved off an io_clk edge at %0t", $realtime));

  // the crossing resets assert only while both pads are low or the hold is on
  bit   crossing_allowed = 1'b1;
  int   crossing_asserts = 0;

  always @(negedge core_crossing_rst_n or negedge io_crossing_rst_n) begin
    crossing_asserts++;
    if (!crossing_allowed) fail($sformatf("a crossing reset asserted by a reset of one domain alone at %0t", $realtime));
  end

  task automatic check_crossing(input string which, input bit asserted);
    if (asserted && (core_crossing_rst_n || io_crossing_rst_n)) fail({which, ": crossing reset not on in both domains"});
    if (!asserted && (!core_crossing_rst_n || !io_crossing_rst_n)) fail({which, ": crossing reset on"});
  endtask

  // the io datapath is in reset a whole io_clk cycle before a mux may leave io_clk, and leaves reset only
  // with every mux back on io_clk
  always @(posedge io_clk) begin
    if (mux_io_enable != 4'hf && io_datapath_rst_n && !test_mode) fail($sformatf("io datapath out of reset with a mux off io_clk at %0t", $realtime));
    if (run_select && io_held && io_datapath_rst_n && !test_mode) fail($sformatf("io_held before the io datapath was in reset at %0t", $realtime));
  end

  task automatic wait_quiet(input string which);
    fork
      begin
        wait (!core_xrst && !io_xrst);
      end
      begin
        #2us;
        fail({which, ": crossing resets never released"});
      end
    join_any
    disable fork;
  endtask

  int core_cycles;
  realtime io_released;
  realtime core_released;
  realtime io_asserted;
  realtime core_asserted;

  // both sides must sit in their crossing reset together for two cycles of the slower clock
  task automatic watch_overlap(input string which);
    io_released = 0.0;
    core_released = 0.0;
    fork
      begin
        #3us;
        fail({which, ": crossing resets did not both assert and release"});
      end
      begin
        wait (io_xrst);
        io_asserted = $realtime;
        wait (!io_xrst);
        io_released = $realtime;
      end
      begin
        wait (core_xrst);
        core_asserted = $realtime;
        wait (!core_xrst);
        core_released = $realtime;
      end
    join_any
    wait (io_released > 0.0 && core_released > 0.0 || errors > 0);
    disable fork;
    $display("%s: io %0t-%0t core %0t-%0t", which, io_asserted, io_released, core_asserted, core_released);
    if ((io_released < core_released ? io_released : core_released) -
        (io_asserted > core_asserted ? io_asserted : core_asserted) < 40.0) begin
      fail({which, ": crossing resets overlap by less than two io_clk cycles"});
    end
  endtask

  initial begin
    #33 io_pad_n = 1'b1;
    #5 core_pad_n = 1'b1;
    wait_quiet("power-on");
    #500;
    check_crossing("power-on", 1'b0);
    crossing_allowed = 1'b0;

    // the domain reset is asserted at once and released on the second edge
    #2.1;
    core_pad_n = 1'b0;
    #0.1;
    if (core_rst_n) fail("core reset not asserted asynchronously");
    #3;
    core_pad_n = 1'b1;
    core_cycles = 0;
    while (!core_rst_n) begin
      @(posedge core_clk);
      #0.1;
      core_cycles++;
    end
    if (core_cycles != 2) fail($sformatf("core reset released after %0d edges", core_cycles));

    // a 3 ns pulse still reaches the io side
    watch_overlap("core reset");
    if (io_rst_n !== 1'b1) fail("a core reset reset the io domain");
    #500;

    // io reset alone
    io_pad_n = 1'b0;
    #0.1;
    if (io_rst_n) fail("io reset not asserted asynchronously");
    if (core_rst_n !== 1'b1) fail("an io reset reset the core domain");
    #5;
    io_pad_n = 1'b1;
    watch_overlap("io reset");
    #500;

    // a pulse of each domain right after the other's ends: still two resets alone
    core_pad_n = 1'b0;
    #6;
    core_pad_n = 1'b1;
    #0.5;
    io_pad_n = 1'b0;
    #6;
    io_pad_n = 1'b1;
    wait_quiet("pulses one after the other");
    check_crossing("pulses one after the other", 1'b0);
    #500;

    // overlapping pads of at least 5 ns reset the crossings on both sides, as at power-up
    crossing_allowed = 1'b1;
    crossing_asserts = 0;
    io_pad_n = 1'b0;
    #12;
    core_pad_n = 1'b0;
    #0.1;
    check_crossing("overlap", 1'b1);
    #5;
    io_pad_n = 1'b1;
    #9;
    core_pad_n = 1'b1;
    repeat (2) @(posedge io_clk);
    #0.1;
    if (core_crossing_rst_n && io_crossing_rst_n && crossing_asserts == 0) fail("overlap: no crossing reset");
    wait_quiet("overlap");
    #200;
    check_crossing("after the overlap", 1'b0);
    crossing_allowed = 1'b0;
    #500;

    // test mode hands the resets to the pads
    crossing_allowed = 1'b1;
    test_mode = 1'b1;
    #1;
    core_pad_n = 1'b0;
    io_pad_n = 1'b0;
    #0.1;
    if (core_rst_n || io_rst_n) fail("test mode resets do not follow the pads");
    #30;
    core_pad_n = 1'b1;
    io_pad_n = 1'b1;
    #0.1;
    if (!core_rst_n || !io_rst_n) fail("test mode releases do not follow the pads");
    test_mode = 1'b0;
    wait_quiet("test mode");

    #500;

    // a bist hold resets both datapaths and leaves the pad-level resets alone
    @(posedge core_clk);
    #0.5;
    bist_hold = 1'b1;
    run_select = 1'b1;
    @(posedge core_clk);
    #0.1;
    if (core_datapath_rst_n) fail("hold: core datapath not in reset one core_clk edge after the hold");
    repeat (4) @(posedge io_clk);
    #0.1;
    if (io_datapath_rst_n) fail("hold: io datapath not in reset four io_clk edges after the hold");
    if (!core_rst_n || !io_rst_n) fail("hold: pad-level resets asserted");
    if (!core_xrst || !io_xrst) fail("hold: crossing resets not on");
    check_crossing("hold", 1'b1);
    repeat (3) @(posedge io_clk);
    #0.1;
    if (mux_io_enable != 4'h0) fail("hold: muxes never left io_clk");

    // io reset inside the hold, released while the hold is still on
    io_pad_n = 1'b0;
    #33;
    io_pad_n = 1'b1;
    repeat (10) @(posedge io_clk);
    #0.1;
    if (io_datapath_rst_n) fail("hold: io datapath left reset after an io reset inside the hold");
    if (mux_io_enable != 4'h0) fail("hold: io reset put a mux back on io_clk");

    // core reset inside the hold
    core_pad_n = 1'b0;
    #17;
    core_pad_n = 1'b1;
    repeat (10) @(posedge core_clk);
    #0.1;
    if (core_datapath_rst_n) fail("hold: core datapath left reset after a core reset inside the hold");

    // the end of the hold goes through the crossing handshake like a pad reset
    run_select = 1'b0;
    @(posedge core_clk);
    #0.5;
    bist_hold = 1'b0;
    watch_overlap("end of hold");
    if (!core_datapath_rst_n || !io_datapath_rst_n) fail("end of hold: a datapath still in reset");
    #200;
    check_crossing("end of hold", 1'b0);
    #500;

    // io reset held low across the end of the hold
    @(posedge core_clk);
    #0.5;
    bist_hold = 1'b1;
    run_select = 1'b1;
    #300;
    io_pad_n = 1'b0;
    #200;
    run_select = 1'b0;
    bist_hold = 1'b0;
    #400;
    if (!core_datapath_rst_n) fail("io held across the end: core datapath still in reset");
    if (io_datapath_rst_n) fail("io held across the end: io datapath out of reset under io_rst_n");
    io_pad_n = 1'b1;
    wait_quiet("io held across the end");
    if (!io_datapath_rst_n) fail("io held across the end: io datapath still in reset");
    #500;

    // in test mode the hold reaches no reset
    test_mode = 1'b1;
    #1;
    bist_hold = 1'b1;
    repeat (6) @(posedge io_clk);
    #0.1;
    if (!core_datapath_rst_n || !io_datapath_rst_n) fail("test mode: the hold reached a datapath reset");
    bist_hold = 1'b0;
    test_mode = 1'b0;
    repeat (6) @(posedge io_clk);

    if (errors == 0) $display("PASS infra_rst_tb");
    else $display("FAIL infra_rst_tb: %0d errors", errors);
    $finish;
  end

endmodule
