`timescale 1ns/1ps
module bist_port_a_fail_bits_tb;

  logic core_clk = 1'b0;
  logic io_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic io_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  wire  jtag_tdo;
  wire  pa_ready;
  wire  [15:0] pb_data;
  wire  pb_par;
  wire  pb_valid;
  wire  pc_ready;
  wire  [7:0] pd_data;
  wire  pd_valid;
  wire  pd_sob;
  int   errors = 0;
  int   corrupt = -1;

  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;

  always #4.237 core_clk = !core_clk;
  always #10.0 io_clk = !io_clk;
  always #25.0 jtag_tck = !jtag_tck;

  dvt_chip dut (
    .pa_data(8'd0), .pa_valid(1'b0), .pa_ready(pa_ready),
    .pb_data(pb_data), .pb_par(pb_par), .pb_valid(pb_valid), .pb_ready(1'b0),
    .pc_data(16'd0), .pc_par(1'b1), .pc_valid(1'b0), .pc_ready(pc_ready),
    .pd_data(pd_data), .pd_valid(pd_valid), .pd_sob(pd_sob), .pd_ready(1'b0),
    .core_clk(core_clk), .io_clk(io_clk), .jtag_tck(jtag_tck),
    .core_rst_n(core_rst_n), .io_rst_n(io_rst_n), .jtag_trst_n(jtag_trst_n),
    .test_mode(1'b0), .scan_en(1'b0),
    .jtag_tms(jtag_tms), .jtag_tdi(jtag_tdi), .jtag_tdo(jtag_tdo)
  );

  // one stuck bit in the read path of port A of a macro, behind the array, so port B reads good data
  always @(negedge core_clk) begin
    case (corrupt)
      0: dut.u_core.u_seg_in.a_rdata[5] = 1'b1;
      1: dut.u_core.u_seg_out.a_rdata[15] = 1'b0;
      2: dut.u_core.u_fifo_b.a_rdata[0] = 1'b1;
      3: dut.u_core.u_fifo_c.a_rdata[3] = 1'b0;
      4: dut.u_core.u_chroma.a_rdata[31] = 1'b1;
      5: dut.u_core.u_coef0.a_rdata[63] = 1'b0;
      6: dut.u_core.u_coef1.a_rdata[40] = 1'b1;
      default: ;
    endcase
  end

  // BIST_STATUS with done set and one fail bit: seg_in, seg_out, fifo_b, fifo_c and chroma on bits 0, 2, 4,
  // 6 and 8, then coef0 and coef1 on bits 10 and 11
  localparam logic [14:0] EXPECTED_STATUS [7] = '{15'h000a, 15'h0022, 15'h0082, 15'h0202, 15'h0802, 15'h2002,
                                                 15'h4002};
  localparam string MACROS [7] = '{"u_seg_in", "u_seg_out", "u_fifo_b", "u_fifo_c", "u_chroma", "u_coef0",
                                   "u_coef1"};

  task automatic fail(input string what);
    errors++;
    $display("FAIL %s", what);
    $error("%s", what);
  endtask

  // one tck cycle: inputs change on the falling edge, tdo is sampled there too
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    tdo = jtag_tdo;
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
  endtask

  task automatic tms_steps(input logic [7:0] bits, input int count);
    logic unused;
    for (int i = 0; i < count; i++) tck_cycle(bits[i], 1'b0, unused);
  endtask

  // from run-test/idle back to run-test/idle
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic tdo;
    tms_steps(8'b0011, 4);
    for (int i = 0; i < 4; i++) begin
      tck_cycle(i == 3, code[i], tdo);
      captured[i] = tdo;
    end
    tms_steps(8'b01, 2);
  endtask

  task automatic shift_dr(input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic tdo;
    data_out = 32'd0;
    tms_steps(8'b001, 3);
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tms_steps(8'b01, 2);
  endtask

  task automatic read_dr(input logic [3:0] code, input int length, output logic [31:0] value);
    logic [3:0] captured;
    shift_ir(code, captured);
    if (captured != 4'b0001) fail($sformatf("instruction capture %b", captured));
    shift_dr(length, 32'd0, value);
  endtask

  task automatic run_bist(output logic [14:0] status);
    logic [3:0] captured;
    logic [31:0] value;
    shift_ir(IR_BIST_CTRL, captured);
    shift_dr(2, 32'd1, value);
    value = 32'd1;
    for (int polls = 0; polls < 40 && !(value[1] && !value[0]); polls++) begin
      #(10us);
      read_dr(IR_BIST_STATUS, 15, value);
    end
    status = value[14:0];
  endtask

  logic [14:0] status;
  logic [3:0]  captured;

  initial begin
    #40;
    io_rst_n = 1'b1;
    core_rst_n = 1'b1;
    #1us;

    @(negedge jtag_tck);
    #5;
    jtag_trst_n = 1'b1;
    jtag_tms = 1'b0;
    @(posedge jtag_tck);

    run_bist(status);
    if (status != 15'h0006) fail($sformatf("good memories: status %h", status));

    // a port A fault shows in that port's fail bit alone
    for (int m = 0; m < 7; m++) begin
      corrupt = m;
      run_bist(status);
      corrupt = -1;
      $display("port A read path of %s stuck: status %h", MACROS[m], status);
      if (status != EXPECTED_STATUS[m]) begin
        fail($sformatf("port A of %s stuck: status %h, expected %h", MACROS[m], status, EXPECTED_STATUS[m]));
      end
    end

    run_bist(status);
    if (status != 15'h0006) fail($sformatf("good memories again: status %h", status));

    if (errors == 0) $display("PASS bist_port_a_fail_bits_tb");
    else $fatal(1, "FAIL bist_port_a_fail_bits_tb: %0d errors", errors);
    $finish;
  end

endmodule
