`timescale 1ns/1ps
module pad_test_mode_tb;

  logic core_clk = 1'b0;
  logic io_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic io_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic clocks_on = 1'b1;
  wire  pa_ready;
  wire  [15:0] pb_data;
  wire  pb_par;
  wire  pb_valid;
  wire  pc_ready;
  wire  [7:0] pd_data;
  wire  pd_valid;
  wire  pd_sob;
  wire  jtag_tdo;
  int   errors = 0;

  // tester clocks, 40 ns and in phase
  always #20.0 if (clocks_on) begin
    core_clk = !core_clk;
    io_clk = !io_clk;
  end

  dvt_chip dut (
    .pa_data(8'h00),
    .pa_valid(1'b0),
    .pa_ready(pa_ready),
    .pb_data(pb_data),
    .pb_par(pb_par),
    .pb_valid(pb_valid),
    .pb_ready(1'b1),
    .pc_data(16'h0000),
    .pc_par(1'b0),
    .pc_valid(1'b0),
    .pc_ready(pc_ready),
    .pd_data(pd_data),
    .pd_valid(pd_valid),
    .pd_sob(pd_sob),
    .pd_ready(1'b1),
    .core_clk(core_clk),
    .io_clk(io_clk),
    .jtag_tck(1'b0),
    .core_rst_n(core_rst_n),
    .io_rst_n(io_rst_n),
    .jtag_trst_n(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .jtag_tms(1'b1),
    .jtag_tdi(1'b0),
    .jtag_tdo(jtag_tdo)
  );

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s at %0t", what, $realtime);
    $error("%s", what);
  endtask

  // the scan outputs of the RTL core are tied low, so test mode shows zero on the low port B bits
  always @(test_mode or pb_data) begin
    #0.1;
    if (test_mode && pb_data[7:0] !== 8'h00) fail($sformatf("test mode: pb_data[7:0] %h, not the scan outputs", pb_data[7:0]));
  end

  // both pads pulsed with the clocks stopped, then the io_clk edges counted until the ports open
  int ready_edges;

  task automatic edges_to_ready(input string mode);
    @(negedge io_clk);
    clocks_on = 1'b0;
    #5;
    core_rst_n = 1'b0;
    io_rst_n = 1'b0;
    #0.2;
    if (pa_ready !== 1'b0 || pc_ready !== 1'b0 || pb_valid !== 1'b0) fail({mode, ": a port open in reset"});
    #5;
    core_rst_n = 1'b1;
    io_rst_n = 1'b1;
    #5;
    clocks_on = 1'b1;
    ready_edges = 0;
    while (!(pa_ready === 1'b1 && pc_ready === 1'b1) && ready_edges < 100) begin
      @(posedge io_clk);
      #0.5;
      ready_edges++;
    end
    $display("%s: ports A and C ready after %0d io_clk edges", mode, ready_edges);
    if (ready_edges >= 100) fail({mode, ": ports A and C never ready"});
  endtask

  int func_edges;
  int test_edges;

  initial begin
    #1;
    core_rst_n = 1'b0;
    io_rst_n = 1'b0;
    #100;
    core_rst_n = 1'b1;
    io_rst_n = 1'b1;
    #2000;

    // functional mode, the pad resets leave through the two-stage synchronizers
    edges_to_ready("functional mode");
    func_edges = ready_edges;
    #1000;

    // capture mode, the synchronizers and the mux hold are bypassed, so the ports open at least two io_clk
    // edges sooner
    @(negedge io_clk);
    test_mode = 1'b1;
    #1000;
    edges_to_ready("test mode");
    test_edges = ready_edges;
    #1000;
    @(negedge io_clk);
    test_mode = 1'b0;
    #1000;

    if (func_edges - test_edges < 2) begin
      fail($sformatf("test_mode pad: release took %0d edges in test mode and %0d in functional mode", test_edges, func_edges));
    end

    if (errors == 0) $display("PASS pad_test_mode_tb");
    $finish;
  end

endmodule
