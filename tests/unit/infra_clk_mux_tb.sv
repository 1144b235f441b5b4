`timescale 1ns/1ps
module infra_clk_mux_tb;

  logic io_clk = 1'b0;
  logic core_clk = 1'b0;
  logic io_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic select_core = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic io_held = 1'b1;
  wire  clk_out;
  wire  core_selected;
  wire  io_enable;
  int   errors = 0;
  int   io_edges;
  int   core_edges;
  realtime last_rise = 0.0;
  realtime last_fall = 0.0;
  realtime shortest_high = 1.0e9;
  realtime shortest_low = 1.0e9;
  realtime io_rise = 0.0;
  realtime core_rise = 0.0;

  always #10.0 io_clk = !io_clk;
  always #4.237 core_clk = !core_clk;

  clk_mux dut (
    .io_clk(io_clk),
    .io_rst_n(io_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .select_core(select_core),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .io_held(io_held),
    .clk_out(clk_out),
    .core_selected(core_selected),
    .io_enable(io_enable)
  );

  // the two gates never hold their enables together
  always @(dut.u_gate_io.u_cell.GCLK or dut.u_gate_core.u_cell.GCLK) begin
    if (dut.u_gate_io.u_cell.GCLK === 1'b1 && dut.u_gate_core.u_cell.GCLK === 1'b1) begin
      errors++;
      $error("both gates pass a pulse at %0t", $realtime);
    end
  end

  always @(posedge io_clk) io_rise = $realtime;
  always @(posedge core_clk) core_rise = $realtime;

  // pulse widths of the muxed clock once both resets are released
  always @(posedge clk_out) begin
    if ($realtime > 100.0 && last_fall > 0.0 && $realtime - last_fall < shortest_low) begin
      shortest_low = $realtime - last_fall;
    end
    last_rise = $realtime;
  end

  always @(negedge clk_out) begin
    if ($realtime > 100.0 && $realtime - last_rise < shortest_high) begin
      shortest_high = $realtime - last_rise;
    end
    last_fall = $realtime;
  end

  // which clock the output follows
  task automatic count_edges(input int window_ns);
    io_edges = 0;
    core_edges = 0;
    fork
      begin
        #(window_ns * 1ns);
      end
      begin
        forever begin
          @(posedge clk_out);
          #0.01;
          if ($realtime - io_rise < 0.02) io_edges++;
          else if ($realtime - core_rise < 0.02) core_edges++;
        end
      end
    join_any
    disable fork;
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $error("%s", what);
    end
  endtask

  initial begin
    #35 io_rst_n = 1'b1;
    #7 core_rst_n = 1'b1;
    #200;
    count_edges(400);
    check(io_edges == 20 && core_edges == 0, $sformatf("io_clk expected after reset: io %0d core %0d", io_edges, core_edges));

    repeat (3) begin
      select_core = 1'b1;
      wait (core_selected);
      #100;
      count_edges(400);
      check(core_edges >= 46 && io_edges == 0, $sformatf("core_clk expected: io %0d core %0d", io_edges, core_edges));
      select_core = 1'b0;
      wait (!core_selected);
      #200;
      count_edges(400);
      check(io_edges == 20 && core_edges == 0, $sformatf("io_clk expected back: io %0d core %0d", io_edges, core_edges));
      #13.3;
    end

    // a core reset while core_clk is selected hands the ports back to io_clk
    select_core = 1'b1;
    wait (core_selected);
    #100;
    core_rst_n = 1'b0;
    #30;
    select_core = 1'b0;
    core_rst_n = 1'b1;
    #200;
    count_edges(400);
    check(io_edges == 20 && core_edges == 0, $sformatf("io_clk expected after a core reset: io %0d core %0d", io_edges, core_edges));

    // an io reset closes the io gate, which opens again a few io_clk cycles after it
    io_rst_n = 1'b0;
    #20;
    count_edges(200);
    check(io_edges == 0 && core_edges == 0, $sformatf("no clock expected in an io reset: io %0d core %0d", io_edges, core_edges));
    io_rst_n = 1'b1;
    #100;
    count_edges(200);
    check(io_edges == 10 && core_edges == 0, $sformatf("io_clk expected after an io reset: io %0d core %0d", io_edges, core_edges));

    // an io reset with core_clk selected leaves core_clk on
    select_core = 1'b1;
    wait (core_selected);
    #100;
    io_rst_n = 1'b0;
    #55;
    io_rst_n = 1'b1;
    #100;
    count_edges(400);
    check(core_edges >= 46 && io_edges == 0, $sformatf("core_clk expected through an io reset: io %0d core %0d", io_edges, core_edges));
    select_core = 1'b0;
    wait (!core_selected);
    #200;
    count_edges(400);
    check(io_edges == 20 && core_edges == 0, $sformatf("io_clk expected after the run: io %0d core %0d", io_edges, core_edges));

    // both resets in a run, io first and core first
    select_core = 1'b1;
    wait (core_selected);
    #100;
    io_rst_n = 1'b0;
    #13.1;
    core_rst_n = 1'b0;
    select_core = 1'b0;
    #40;
    core_rst_n = 1'b1;
    #30;
    io_rst_n = 1'b1;
    #200;
    count_edges(400);
    check(io_edges == 20 && core_edges == 0, $sformatf("io_clk expected after both resets: io %0d core %0d", io_edges, core_edges));
    select_core = 1'b1;
    wait (core_selected);
    #100;
    core_rst_n = 1'b0;
    select_core = 1'b0;
    #7.7;
    io_rst_n = 1'b0;
    #25;
    io_rst_n = 1'b1;
    #9;
    core_rst_n = 1'b1;
    #200;
    count_edges(400);
    check(io_edges == 20 && core_edges == 0, $sformatf("io_clk expected after both resets: io %0d core %0d", io_edges, core_edges));

    // the io half keeps io_clk until the io datapath is held, and lets go a cycle after
    io_held = 1'b0;
    select_core = 1'b1;
    #400;
    count_edges(400);
    check(io_edges == 20 && core_edges == 0 && !core_selected, $sformatf("io_clk expected until held: io %0d core %0d", io_edges, core_edges));
    @(negedge io_clk);
    io_held = 1'b1;
    count_edges(50);
    check(io_edges == 1, $sformatf("io gate must pass one edge after held: io %0d", io_edges));
    wait (core_selected);
    #100;
    count_edges(400);
    check(core_edges >= 46 && io_edges == 0, $sformatf("core_clk expected once held: io %0d core %0d", io_edges, core_edges));

    // test mode rising with core_clk high and io_clk low in a run
    @(posedge core_clk iff !io_clk);
    #1;
    test_mode = 1'b1;
    #200;
    count_edges(400);
    check(io_edges == 20 && core_edges == 0, $sformatf("test mode mid-run must pass io_clk: io %0d core %0d", io_edges, core_edges));
    test_mode = 1'b0;
    #200;
    count_edges(400);
    check(core_edges >= 46 && io_edges == 0, $sformatf("core_clk expected after test mode mid-run: io %0d core %0d", io_edges, core_edges));
    select_core = 1'b0;
    wait (!core_selected);
    #200;

    // test mode hands over to io_clk even with core_clk selected, and shifting keeps it
    select_core = 1'b1;
    wait (core_selected);
    #100;
    test_mode = 1'b1;
    #100;
    count_edges(400);
    check(io_edges == 20 && core_edges == 0, $sformatf("test mode must pass io_clk: io %0d core %0d", io_edges, core_edges));
    scan_en = 1'b1;
    force dut.io_enable = 1'b0;
    force dut.core_selected = 1'b1;
    #20;
    count_edges(400);
    check(io_edges == 20 && core_edges == 0, $sformatf("shift must pass io_clk: io %0d core %0d", io_edges, core_edges));
    release dut.io_enable;
    release dut.core_selected;
    scan_en = 1'b0;
    #3.3;
    test_mode = 1'b0;
    #100;
    count_edges(400);
    check(core_edges >= 46 && io_edges == 0, $sformatf("core_clk expected after test mode: io %0d core %0d", io_edges, core_edges));
    test_mode = 1'b1;
    #5.1;
    test_mode = 1'b0;
    select_core = 1'b0;
    #300;

    check(shortest_high > 4.2 && shortest_low > 4.2, $sformatf("glitch: shortest high %0.3f low %0.3f", shortest_high, shortest_low));
    if (errors == 0) $display("PASS infra_clk_mux_tb");
    else $display("FAIL infra_clk_mux_tb: %0d errors", errors);
    $finish;
  end

endmodule
