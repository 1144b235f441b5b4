`timescale 1ns/1ps

// Memory BIST of the chip netlist, driven only through the JTAG port with the hand-off sequences of the
// test access port description (sections "Sequences" and "Memory BIST"). One run per simulation:
//   +corrupt=NAME  holds one data bit of macro NAME stuck (seg_in, seg_out, fifo_b, fifo_c, chroma, coef0,
//                  coef1); without it every macro model is good
//   +expect=HEX    the BIST_STATUS word that the run must read when done (0006 on good memories)
// At every macro port, inside the kit's macro model, it also checks that BIST_EN moves only with MEN and
// BIST_MEN low for a cycle on each side, that the memory's clock never pulses shorter than half a core_clk
// period, and that the port runs on core_clk while BIST_EN is high.
//   +disturb       the bad case of these checks: in mid-run, the BIST_EN pin of u_seg_in is unknown for
//                  a core_clk cycle while BIST_MEN is high, and its port A clock pin pulses for 1 ns
module gls_bist_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real IO_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE = 32'h1D7C_2001;
  // a run takes about 1,750 TCK cycles; polling stops with a failure after this many
  localparam int POLL_FIRST = 1600;
  localparam int POLL_EVERY = 100;
  localparam int POLL_LIMIT = 4000;

  // clocks; sample rises 1 ns before each rising edge of jtag_tck, where the host reads jtag_tdo
  logic core_clk;
  logic io_clk;
  logic jtag_tck;
  logic tck_sample;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    io_clk = 1'b0;
    #(3.14159);
    forever begin
      #(IO_PERIOD / 2.0);
      io_clk = ~io_clk;
    end
  end

  initial begin
    jtag_tck = 1'b0;
    tck_sample = 1'b0;
    #(7.389);
    forever begin
      tck_sample = 1'b1;
      #1.0;
      jtag_tck = 1'b1;
      tck_sample = 1'b0;
      #(TCK_PERIOD / 2.0);
      jtag_tck = 1'b0;
      #(TCK_PERIOD / 2.0 - 1.0);
    end
  end

  // chip: datapath ports idle, test_mode and scan_en held low
  logic core_rst_n = 1'b0;
  logic io_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  wire pa_ready;
  wire [15:0] pb_data;
  wire pb_par;
  wire pb_valid;
  wire pc_ready;
  wire [7:0] pd_data;
  wire pd_valid;
  wire pd_sob;
  wire jtag_tms;
  wire jtag_tdi;
  wire jtag_tdo;

  dvt_chip dut (
    .pa_data(8'd0),
    .pa_valid(1'b0),
    .pa_ready(pa_ready),
    .pb_data(pb_data),
    .pb_par(pb_par),
    .pb_valid(pb_valid),
    .pb_ready(1'b0),
    .pc_data(16'd0),
    .pc_par(1'b1),
    .pc_valid(1'b0),
    .pc_ready(pc_ready),
    .pd_data(pd_data),
    .pd_valid(pd_valid),
    .pd_sob(pd_sob),
    .pd_ready(1'b0),
    .core_clk(core_clk),
    .io_clk(io_clk),
    .jtag_tck(jtag_tck),
    .core_rst_n(core_rst_n),
    .io_rst_n(io_rst_n),
    .jtag_trst_n(jtag_trst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo)
  );

  jtag_driver u_jtag (
    .tck(jtag_tck),
    .sample(tck_sample),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo)
  );

  // the memory models, two levels inside the flat netlist's macro instances, which have escaped names
`define SEG_IN dut.\u_core.u_seg_in.u_macro .i_SRAM_2P_behavioral_bm_bist
`define SEG_OUT dut.\u_core.u_seg_out.u_macro .i_SRAM_2P_behavioral_bm_bist
`define FIFO_B dut.\u_core.u_fifo_b.u_macro .i_SRAM_2P_behavioral_bm_bist
`define FIFO_C dut.\u_core.u_fifo_c.u_macro .i_SRAM_2P_behavioral_bm_bist
`define CHROMA dut.\u_core.u_chroma.u_macro .i_SRAM_2P_behavioral_bm_bist
`define COEF0 dut.\u_core.u_coef0.u_macro .i_SRAM_1P_behavioral_bm_bist
`define COEF1 dut.\u_core.u_coef1.u_macro .i_SRAM_1P_behavioral_bm_bist

  // one stuck data bit in the model of one macro, written back into the array between the rising edges
  // of core_clk, on which every port of every macro is clocked during the BIST
  string corrupt;
  bit stuck;

  always @(negedge core_clk) begin
    if (stuck) begin
      case (corrupt)
        "seg_in": `SEG_IN.mem_arr[300][5] = 1'b1;
        "seg_out": `SEG_OUT.mem_arr[511][15] = 1'b0;
        "fifo_b": `FIFO_B.mem_arr[0][0] = 1'b1;
        "fifo_c": `FIFO_C.mem_arr[17][3] = 1'b1;
        "chroma": `CHROMA.mem_arr[255][31] = 1'b0;
        "coef0": `COEF0.memory[128][63] = 1'b1;
        "coef1": `COEF1.memory[300][40] = 1'b0;
        default: ;
      endcase
    end
  end

  // every macro port as its memory model sees it: BIST_EN, MEN, BIST_MEN and the selected clock
  bit watch;

  gls_bist_port_watch #(.NAME("seg_in A")) w_seg_in_a (.core_clk(core_clk), .watch(watch),
    .bist_en(`SEG_IN.A_BIST_EN), .men(`SEG_IN.A_MEN), .bist_men(`SEG_IN.A_BIST_MEN), .macro_clk(`SEG_IN.A_CLK_MUX));
  gls_bist_port_watch #(.NAME("seg_in B")) w_seg_in_b (.core_clk(core_clk), .watch(watch),
    .bist_en(`SEG_IN.B_BIST_EN), .men(`SEG_IN.B_MEN), .bist_men(`SEG_IN.B_BIST_MEN), .macro_clk(`SEG_IN.B_CLK_MUX));
  gls_bist_port_watch #(.NAME("seg_out A")) w_seg_out_a (.core_clk(core_clk), .watch(watch),
    .bist_en(`SEG_OUT.A_BIST_EN), .men(`SEG_OUT.A_MEN), .bist_men(`SEG_OUT.A_BIST_MEN), .macro_clk(`SEG_OUT.A_CLK_MUX));
  gls_bist_port_watch #(.NAME("seg_out B")) w_seg_out_b (.core_clk(core_clk), .watch(watch),
    .bist_en(`SEG_OUT.B_BIST_EN), .men(`SEG_OUT.B_MEN), .bist_men(`SEG_OUT.B_BIST_MEN), .macro_clk(`SEG_OUT.B_CLK_MUX));
  gls_bist_port_watch #(.NAME("fifo_b A")) w_fifo_b_a (.core_clk(core_clk), .watch(watch),
    .bist_en(`FIFO_B.A_BIST_EN), .men(`FIFO_B.A_MEN), .bist_men(`FIFO_B.A_BIST_MEN), .macro_clk(`FIFO_B.A_CLK_MUX));
  gls_bist_port_watch #(.NAME("fifo_b B")) w_fifo_b_b (.core_clk(core_clk), .watch(watch),
    .bist_en(`FIFO_B.B_BIST_EN), .men(`FIFO_B.B_MEN), .bist_men(`FIFO_B.B_BIST_MEN), .macro_clk(`FIFO_B.B_CLK_MUX));
  gls_bist_port_watch #(.NAME("fifo_c A")) w_fifo_c_a (.core_clk(core_clk), .watch(watch),
    .bist_en(`FIFO_C.A_BIST_EN), .men(`FIFO_C.A_MEN), .bist_men(`FIFO_C.A_BIST_MEN), .macro_clk(`FIFO_C.A_CLK_MUX));
  gls_bist_port_watch #(.NAME("fifo_c B")) w_fifo_c_b (.core_clk(core_clk), .watch(watch),
    .bist_en(`FIFO_C.B_BIST_EN), .men(`FIFO_C.B_MEN), .bist_men(`FIFO_C.B_BIST_MEN), .macro_clk(`FIFO_C.B_CLK_MUX));
  gls_bist_port_watch #(.NAME("chroma A")) w_chroma_a (.core_clk(core_clk), .watch(watch),
    .bist_en(`CHROMA.A_BIST_EN), .men(`CHROMA.A_MEN), .bist_men(`CHROMA.A_BIST_MEN), .macro_clk(`CHROMA.A_CLK_MUX));
  gls_bist_port_watch #(.NAME("chroma B")) w_chroma_b (.core_clk(core_clk), .watch(watch),
    .bist_en(`CHROMA.B_BIST_EN), .men(`CHROMA.B_MEN), .bist_men(`CHROMA.B_BIST_MEN), .macro_clk(`CHROMA.B_CLK_MUX));
  gls_bist_port_watch #(.NAME("coef0")) w_coef0 (.core_clk(core_clk), .watch(watch),
    .bist_en(`COEF0.A_BIST_EN), .men(`COEF0.A_MEN), .bist_men(`COEF0.A_BIST_MEN), .macro_clk(`COEF0.CLK_MUX));
  gls_bist_port_watch #(.NAME("coef1")) w_coef1 (.core_clk(core_clk), .watch(watch),
    .bist_en(`COEF1.A_BIST_EN), .men(`COEF1.A_MEN), .bist_men(`COEF1.A_BIST_MEN), .macro_clk(`COEF1.CLK_MUX));

  // the summary line of each port and of all twelve; returns the sum of their failures
  function automatic int port_summary();
    int failures;
    realtime shortest [12];
    realtime least;
    failures = w_seg_in_a.summary() + w_seg_in_b.summary() + w_seg_out_a.summary() + w_seg_out_b.summary() +
               w_fifo_b_a.summary() + w_fifo_b_b.summary() + w_fifo_c_a.summary() + w_fifo_c_b.summary() +
               w_chroma_a.summary() + w_chroma_b.summary() + w_coef0.summary() + w_coef1.summary();
    shortest = '{w_seg_in_a.shortest, w_seg_in_b.shortest, w_seg_out_a.shortest, w_seg_out_b.shortest,
                 w_fifo_b_a.shortest, w_fifo_b_b.shortest, w_fifo_c_a.shortest, w_fifo_c_b.shortest,
                 w_chroma_a.shortest, w_chroma_b.shortest, w_coef0.shortest, w_coef1.shortest};
    least = shortest[0];
    foreach (shortest[i]) if (shortest[i] < least) least = shortest[i];
    $display("gls_bist: 12 macro ports watched, %0d port failures, shortest macro clock pulse %0.3f ns", failures, least);
    return failures;
  endfunction

  // the bad case of the port checks, at the pins of the netlist's u_seg_in macro
  initial begin
    if ($test$plusargs("disturb")) begin
      $display("gls_bist: u_seg_in BIST_EN and port A clock disturbed in mid-run");
      wait (w_seg_in_a.core_periods == 3000);
      @(negedge core_clk iff `SEG_IN.A_BIST_MEN === 1'b1);
      force dut.\u_core.u_seg_in.u_macro .A_BIST_EN = 1'bx;
      @(negedge core_clk);
      release dut.\u_core.u_seg_in.u_macro .A_BIST_EN;
      repeat (10) @(negedge core_clk);
      #1.0;
      force dut.\u_core.u_seg_in.u_macro .A_BIST_CLK = 1'b1;
      #1.0;
      release dut.\u_core.u_seg_in.u_macro .A_BIST_CLK;
    end
  end

  int errors;
  int tck_count;

  always @(posedge jtag_tck) tck_count++;

  function automatic void fail(string what);
    $display("FAIL %s", what);
    errors++;
  endfunction

  task automatic load_instruction(logic [3:0] instruction);
    logic [63:0] captured;
    u_jtag.shift_ir(64'(instruction), 4, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("instruction 0x%h: Capture-IR gave %b", instruction, captured[3:0]));
  endtask

  task automatic read_status(output logic [14:0] status);
    logic [63:0] value;
    load_instruction(IR_BIST_STATUS);
    u_jtag.shift_dr('0, 15, value);
    status = value[14:0];
  endtask

  logic [63:0] value;
  logic [14:0] status;
  logic [14:0] expected;
  int start_tck;
  int polls;

  initial begin
    errors = 0;
    stuck = 1'b0;
    if (!$value$plusargs("corrupt=%s", corrupt)) corrupt = "";
    if (!$value$plusargs("expect=%h", expected)) begin
      $display("FAIL no +expect= status word given");
      $finish;
    end
    if (!(corrupt inside {"", "seg_in", "seg_out", "fifo_b", "fifo_c", "chroma", "coef0", "coef1"})) begin
      $display("FAIL unknown macro %s", corrupt);
      $finish;
    end
    $display("gls_bist: macro models %s, expected BIST_STATUS 0x%04h",
             corrupt == "" ? "all good" : {corrupt, " with a stuck bit"}, expected);
    stuck = corrupt != "";

    // power-on: resets low with the clocks running, released apart
    repeat (4) @(posedge io_clk);
    #(4.7);
    io_rst_n = 1'b1;
    #(6.3);
    core_rst_n = 1'b1;
    repeat (20) @(posedge io_clk);
    watch = 1'b1;

    // Reset to Run-Test/Idle, Read IDCODE, Bypass check
    jtag_trst_n = 1'b1;
    u_jtag.reset_by_tms();
    u_jtag.shift_dr('0, 32, value);
    $display("gls_bist: IDCODE 0x%08h", value[31:0]);
    if (value[31:0] !== IDCODE) fail($sformatf("IDCODE reads 0x%08h, not 0x%08h", value[31:0], IDCODE));
    load_instruction(IR_BYPASS);
    u_jtag.shift_dr(64'hA5, 8, value);
    if (value[7:0] !== 8'h4A) fail($sformatf("bypass returns 0x%02h, not 0x4a", value[7:0]));

    read_status(status);
    $display("gls_bist: BIST_STATUS after reset 0x%04h", status);
    if (status !== 15'h0000) fail($sformatf("BIST_STATUS after reset 0x%04h, not 0x0000", status));

    // Start BIST: d = 1, 0
    load_instruction(IR_BIST_CTRL);
    u_jtag.shift_dr(64'b01, 2, value);
    start_tck = tck_count;
    $display("gls_bist: BIST_CTRL captured %b at the start", value[1:0]);
    if (value[1:0] !== 2'b00) fail($sformatf("BIST_CTRL captured %b after reset, not 00", value[1:0]));

    // Poll BIST: the first poll, 20 TCK cycles after the start, finds it busy
    u_jtag.idle(20);
    read_status(status);
    $display("gls_bist: BIST_STATUS while running 0x%04h", status);
    if (status[2:0] !== 3'b001) fail($sformatf("BIST_STATUS 0x%04h 20 TCK cycles after the start, not busy", status));
    u_jtag.idle(POLL_FIRST - (tck_count - start_tck));
    polls = 1;
    forever begin
      read_status(status);
      polls++;
      if ($isunknown(status)) fail($sformatf("BIST_STATUS reads %b", status));
      if (status[1] === 1'b1 && status[0] === 1'b0) break;
      if (tck_count - start_tck > POLL_LIMIT) begin
        fail($sformatf("BIST not done %0d TCK cycles after the start, BIST_STATUS 0x%04h", tck_count - start_tck, status));
        break;
      end
      u_jtag.idle(POLL_EVERY);
    end
    $display("gls_bist: BIST_STATUS 0x%04h after %0d TCK cycles, %0d polls (done %b, pass %b, fail bits %03h)",
             status, tck_count - start_tck, polls, status[1], status[2], status[14:3]);

    // the result holds: a second read gives the same word
    read_status(value[14:0]);
    if (value[14:0] !== status) fail($sformatf("BIST_STATUS reads 0x%04h, then 0x%04h", status, value[14:0]));

    // the port checks end here
    watch = 1'b0;
    errors += port_summary();

    if (status !== expected) begin
      fail($sformatf("%s: BIST_STATUS 0x%04h, expected 0x%04h", corrupt == "" ? "good" : corrupt, status, expected));
    end
    if (errors == 0) $display("PASS %s: BIST_STATUS 0x%04h", corrupt == "" ? "good" : corrupt, status);
    else $display("gls_bist: %0d checks failed", errors);
    $finish;
  end

  // a run that hangs fails
  initial begin
    #(1.0ms);
    fail("time-out at 1 ms of simulated time");
    $finish;
  end

endmodule

`undef SEG_IN
`undef SEG_OUT
`undef FIFO_B
`undef FIFO_C
`undef CHROMA
`undef COEF0
`undef COEF1

// one macro port: BIST_EN and the enables sampled in the middle of each core_clk cycle
module gls_bist_port_watch #(parameter string NAME = "") (
  input logic core_clk,
  input logic watch,
  input logic bist_en,
  input logic men,
  input logic bist_men,
  input logic macro_clk
);

  localparam realtime CORE_PERIOD = 8.474;
  localparam realtime MIN_PULSE = 4.2;

  int failures;
  int bist_en_changes;
  int core_periods;
  logic [2:0] bist_en_history;
  logic [2:0] enable_history;
  realtime last_edge;
  realtime last_rise;
  realtime shortest;
  bit rise_in_bist;

  function automatic void fail(string what);
    if (failures < 5) $display("FAIL %s: %s at %0.3f ns", NAME, what, $realtime);
    failures++;
  endfunction

  initial begin
    failures = 0;
    bist_en_changes = 0;
    core_periods = 0;
    bist_en_history = 3'b000;
    enable_history = 3'b000;
    last_edge = -1.0;
    shortest = 1.0e9;
    rise_in_bist = 1'b0;
  end

  // a change between two samples needs the enables low in the sample before, between and after
  always @(negedge core_clk) begin
    if (watch) begin
      if ($isunknown({bist_en, men, bist_men})) fail($sformatf("unknown pin: BIST_EN %b MEN %b BIST_MEN %b", bist_en, men, bist_men));
      if (bist_en_history[2] !== bist_en_history[1]) begin
        bist_en_changes++;
        if (enable_history !== 3'b000) fail($sformatf("BIST_EN changed next to MEN or BIST_MEN high (%b)", enable_history));
      end
      bist_en_history <= {bist_en_history[1:0], bist_en};
      enable_history <= {enable_history[1:0], men | bist_men};
    end else begin
      bist_en_history <= {3{bist_en}};
      enable_history <= 3'b000;
    end
  end

  // the clock that the memory model sees: no short pulse, and core_clk's period while BIST_EN is high
  always @(macro_clk) begin
    if (watch) begin
      if ($isunknown(macro_clk)) fail("macro clock unknown");
      if (last_edge >= 0.0) begin
        if ($realtime - last_edge < shortest) shortest = $realtime - last_edge;
        if ($realtime - last_edge < MIN_PULSE) fail($sformatf("macro clock pulse of %0.3f ns", $realtime - last_edge));
      end
      last_edge = $realtime;
      if (macro_clk === 1'b1) begin
        if (bist_en === 1'b1 && rise_in_bist) begin
          core_periods++;
          if ($realtime - last_rise < CORE_PERIOD - 0.01 || $realtime - last_rise > CORE_PERIOD + 0.01) begin
            fail($sformatf("macro clock period %0.3f ns with BIST_EN high", $realtime - last_rise));
          end
        end
        rise_in_bist = bist_en === 1'b1;
        last_rise = $realtime;
      end
    end
  end

  // one rise and one fall of BIST_EN in the run; returns the failures of the port
  function automatic int summary();
    $display("gls_bist: port %s: BIST_EN changed %0d times, %0d core_clk periods with BIST_EN high, shortest clock pulse %0.3f ns",
             NAME, bist_en_changes, core_periods, shortest);
    if (bist_en_changes != 2) begin
      $display("FAIL %s: BIST_EN changed %0d times, not twice", NAME, bist_en_changes);
      failures++;
    end
    return failures;
  endfunction

endmodule
