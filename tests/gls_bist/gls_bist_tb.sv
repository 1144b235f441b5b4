`timescale 1ns/1ps

// Memory BIST of the chip netlist, driven only through the JTAG port by the TAP sequences in Serial Vector
// Format (the files that the TAP sequence generator writes for testers and boards), played by svf_player:
// reset and IDCODE, BIST start, poll, result and error counters; then a second start and a stop. One run per
// simulation:
//   +corrupt=NAME  holds one data bit of macro NAME stuck (seg_in, seg_out, fifo_b, fifo_c, chroma, coef0,
//                  coef1), or one write-mask bit stuck enabled (seg_out_mask: u_seg_out port A bit 9;
//                  chroma_mask: u_chroma port B bit 3); without it every macro model is good
//   +expect=HEX    the BIST_STATUS word that the run must read when done (0006 on good memories)
//   +svf_reset=, +svf_start=, +svf_poll=, +svf_result=, +svf_stop=  the five files
//   +ir_bist_ctrl=, +ir_bist_status=, +ir_err_count=  the instruction codes (hex) that mark their scans
// Every compare of the files must hold, with one exception: when the expected word differs from the result
// file's good word, its BIST_STATUS compare must fail and read exactly the expected word.
// At every macro port, inside the kit's macro model, it also checks that BIST_EN moves only with MEN and
// BIST_MEN low for a cycle on each side, that the memory's clock never pulses shorter than half a core_clk
// period, and that the port runs on core_clk while BIST_EN is high (first run only).
//   +disturb       the bad case of these checks: in mid-run, the BIST_EN pin of u_seg_in is unknown for
//                  a core_clk cycle while BIST_MEN is high, and its port A clock pin pulses for 1 ns; the
//                  io_clk gate of u_clk_mux_fifo_c passes two 1 ns pulses and an unknown
//   +io_reset      io_rst_n pulses during the first run, which must still end with the expected word; then
//                  core_rst_n and io_rst_n, and a whole run again
// The two clock gates of each of the four memory clock multiplexers are watched in every run, resets included.
module gls_bist_tb;

  localparam real CORE_PERIOD = 8.474;
  localparam real IO_PERIOD = 20.0;
  localparam real TCK_PERIOD = 50.0;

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
  wire pa_ready;
  wire [15:0] pb_data;
  wire pb_par;
  wire pb_valid;
  wire pc_ready;
  wire [7:0] pd_data;
  wire pd_valid;
  wire pd_sob;
  wire jtag_trst_n;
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

  svf_player #(.TCK_PERIOD(TCK_PERIOD)) u_svf (
    .tck(jtag_tck),
    .sample(tck_sample),
    .tdo(jtag_tdo),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .trst_n(jtag_trst_n)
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

  // a mask bit stuck enabled: the model writes that bit whatever the mask pin says
  initial begin
    wait (stuck);
    case (corrupt)
      "seg_out_mask": force `SEG_OUT.A_BM_MUX[9] = 1'b1;
      "chroma_mask": force `CHROMA.B_BM_MUX[3] = 1'b1;
      default: ;
    endcase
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

  // the two clock gates of each io-side macro port and the clock pin that they drive
  bit mux_watch;

  gls_bist_mux_watch #(.NAME("u_clk_mux_seg_in")) w_mux_seg_in (.watch(mux_watch),
    .io_gclk(dut.\u_core.u_clk_mux_seg_in.u_gate_io.u_cell .GCLK),
    .core_gclk(dut.\u_core.u_clk_mux_seg_in.u_gate_core.u_cell .GCLK),
    .macro_clk(dut.\u_core.u_seg_in.u_macro .A_CLK));
  gls_bist_mux_watch #(.NAME("u_clk_mux_seg_out")) w_mux_seg_out (.watch(mux_watch),
    .io_gclk(dut.\u_core.u_clk_mux_seg_out.u_gate_io.u_cell .GCLK),
    .core_gclk(dut.\u_core.u_clk_mux_seg_out.u_gate_core.u_cell .GCLK),
    .macro_clk(dut.\u_core.u_seg_out.u_macro .B_CLK));
  gls_bist_mux_watch #(.NAME("u_clk_mux_fifo_b")) w_mux_fifo_b (.watch(mux_watch),
    .io_gclk(dut.\u_core.u_clk_mux_fifo_b.u_gate_io.u_cell .GCLK),
    .core_gclk(dut.\u_core.u_clk_mux_fifo_b.u_gate_core.u_cell .GCLK),
    .macro_clk(dut.\u_core.u_fifo_b.u_macro .B_CLK));
  gls_bist_mux_watch #(.NAME("u_clk_mux_fifo_c")) w_mux_fifo_c (.watch(mux_watch),
    .io_gclk(dut.\u_core.u_clk_mux_fifo_c.u_gate_io.u_cell .GCLK),
    .core_gclk(dut.\u_core.u_clk_mux_fifo_c.u_gate_core.u_cell .GCLK),
    .macro_clk(dut.\u_core.u_fifo_c.u_macro .A_CLK));

  function automatic int mux_summary();
    int failures;
    failures = w_mux_seg_in.summary() + w_mux_seg_out.summary() + w_mux_fifo_b.summary() + w_mux_fifo_c.summary();
    $display("gls_bist: 4 clock multiplexers watched, %0d failures", failures);
    return failures;
  endfunction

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

  // the bad case of the multiplexer checks, at the io_clk gate of u_clk_mux_fifo_c: a 1 ns pulse just after
  // a core_clk pulse, one on top of a core_clk pulse, and an unknown
  initial begin
    if ($test$plusargs("disturb")) begin
      wait (w_fifo_c_a.core_periods == 5000);
      @(negedge core_clk);
      #1.0;
      force dut.\u_core.u_clk_mux_fifo_c.u_gate_io.u_cell .GCLK = 1'b1;
      #1.0;
      release dut.\u_core.u_clk_mux_fifo_c.u_gate_io.u_cell .GCLK;
      repeat (10) @(posedge core_clk);
      #1.0;
      force dut.\u_core.u_clk_mux_fifo_c.u_gate_io.u_cell .GCLK = 1'b1;
      #1.0;
      release dut.\u_core.u_clk_mux_fifo_c.u_gate_io.u_cell .GCLK;
      repeat (10) @(negedge core_clk);
      #1.0;
      force dut.\u_core.u_clk_mux_fifo_c.u_gate_io.u_cell .GCLK = 1'bx;
      #1.0;
      release dut.\u_core.u_clk_mux_fifo_c.u_gate_io.u_cell .GCLK;
    end
  end

  // io_rst_n pulses in the first run: in the handover to core_clk, in the march of port A, in that of
  // port B, shortly before the march ends, and in the handover back to io_clk
  int io_pulses;

  task automatic pulse_io_reset(input realtime width, input string where);
    $display("gls_bist: io_rst_n low for %0.3f ns at %0.3f ns, %s", width, $realtime, where);
    io_rst_n = 1'b0;
    #(width);
    io_rst_n = 1'b1;
    io_pulses++;
  endtask

  initial begin
    realtime bist_en_rise;
    io_pulses = 0;
    if ($test$plusargs("io_reset")) begin
      wait (watch);
      @(negedge dut.\u_core.u_clk_mux_seg_in.u_gate_io.u_cell .GATE);
      pulse_io_reset(15.0, "io_clk gate of u_clk_mux_seg_in closing");
      wait (`SEG_IN.A_BIST_EN === 1'b1);
      bist_en_rise = $realtime;
      #(20.0us);
      pulse_io_reset(40.0, "march of port A");
      #(bist_en_rise + 80.0us - $realtime);
      pulse_io_reset(7.0, "march of port B");
      #(bist_en_rise + 112.0us - $realtime);
      pulse_io_reset(25.0, "end of the march");
      @(negedge `SEG_IN.A_BIST_EN);
      #(2.0 * CORE_PERIOD);
      pulse_io_reset(30.0, "handover back to io_clk");
    end
  end

  int errors;

  function automatic void fail(string what);
    $display("FAIL %s", what);
    errors++;
  endfunction

  // the TCK cycles at which BIST_EN of u_seg_in port A rises and falls, for the log
  int bist_en_rise_tck;
  int bist_en_fall_tck;

  initial begin
    bist_en_rise_tck = -1;
    bist_en_fall_tck = -1;
  end

  always @(`SEG_IN.A_BIST_EN) begin
    if (watch && `SEG_IN.A_BIST_EN === 1'b1 && bist_en_rise_tck < 0) bist_en_rise_tck = u_svf.tck_count;
    if (watch && `SEG_IN.A_BIST_EN === 1'b0 && bist_en_rise_tck >= 0 && bist_en_fall_tck < 0) bist_en_fall_tck = u_svf.tck_count;
  end

  string svf_reset;
  string svf_start;
  string svf_poll;
  string svf_result;
  string svf_stop;
  logic [63:0] ir_bist_ctrl;
  logic [63:0] ir_bist_status;
  logic [63:0] ir_err_count;
  logic [14:0] expected;
  string label;

  // play one file; statements not understood are failures, already printed
  task automatic play(input string path, output int index);
    int found;
    u_svf.play(path, found);
    index = u_svf.plays;
    errors += found;
  endtask

  // the first scan of a play that reads the data register of an instruction; -1 if none
  function automatic int find_scan(int play_index, logic [63:0] code);
    foreach (u_svf.scans[i]) begin
      if (u_svf.scans[i].play == play_index && !u_svf.scans[i].ir && u_svf.scans[i].instruction === code) return i;
    end
    return -1;
  endfunction

  initial begin
    int reset_play;
    int start_play;
    int poll_play;
    int result_play;
    int restart_play;
    int stop_play;
    int repeat_start_play;
    int repeat_poll_play;
    int repeat_play;
    int start_scan;
    int status_scan;
    int repeat_scan;
    bit io_reset;
    int count_scan;
    int start_tck;
    int compares;
    logic [14:0] status;
    logic [14:0] file_word;
    logic [14:0] file_mask;
    errors = 0;
    stuck = 1'b0;
    if (!$value$plusargs("corrupt=%s", corrupt)) corrupt = "";
    if (!$value$plusargs("expect=%h", expected)) begin
      $display("FAIL no +expect= status word given");
      $finish;
    end
    if (!$value$plusargs("svf_reset=%s", svf_reset) || !$value$plusargs("svf_start=%s", svf_start) ||
        !$value$plusargs("svf_poll=%s", svf_poll) || !$value$plusargs("svf_result=%s", svf_result) ||
        !$value$plusargs("svf_stop=%s", svf_stop)) begin
      $display("FAIL the five SVF files are not all given (+svf_reset=, +svf_start=, +svf_poll=, +svf_result=, +svf_stop=)");
      $finish;
    end
    if (!$value$plusargs("ir_bist_ctrl=%h", ir_bist_ctrl) || !$value$plusargs("ir_bist_status=%h", ir_bist_status) ||
        !$value$plusargs("ir_err_count=%h", ir_err_count)) begin
      $display("FAIL the instruction codes are not all given (+ir_bist_ctrl=, +ir_bist_status=, +ir_err_count=)");
      $finish;
    end
    if (!(corrupt inside {"", "seg_in", "seg_out", "fifo_b", "fifo_c", "chroma", "coef0", "coef1", "seg_out_mask",
                          "chroma_mask"})) begin
      $display("FAIL unknown macro %s", corrupt);
      $finish;
    end
    label = corrupt == "" ? "good" : corrupt;
    $display("gls_bist: macro models %s, expected BIST_STATUS 0x%04h",
             corrupt == "" ? "all good" : {corrupt, corrupt inside {"seg_out_mask", "chroma_mask"} ?
             " with a mask bit stuck enabled" : " with a stuck bit"}, expected);
    stuck = corrupt != "";
    io_reset = $test$plusargs("io_reset");
    repeat_play = -1;

    // power-on: resets low with the clocks running, released apart; jtag_trst_n held low by the player
    repeat (4) @(posedge io_clk);
    #(4.7);
    io_rst_n = 1'b1;
    #(6.3);
    core_rst_n = 1'b1;
    repeat (20) @(posedge io_clk);
    watch = 1'b1;

    // the first run: reset and IDCODE, start, poll, result and error counters
    play(svf_reset, reset_play);
    play(svf_start, start_play);
    play(svf_poll, poll_play);
    play(svf_result, result_play);

    // the port checks end here
    watch = 1'b0;
    errors += port_summary();

    if (io_reset) begin
      if (io_pulses != 5) fail($sformatf("%0d of 5 io_rst_n pulses applied in the first run", io_pulses));

      // core_rst_n first, then io_rst_n, overlapping; a whole run again
      @(posedge core_clk);
      #(2.1);
      core_rst_n = 1'b0;
      repeat (3) @(posedge io_clk);
      #(3.3);
      io_rst_n = 1'b0;
      repeat (5) @(posedge core_clk);
      #(1.7);
      core_rst_n = 1'b1;
      repeat (4) @(posedge io_clk);
      #(5.9);
      io_rst_n = 1'b1;
      repeat (20) @(posedge io_clk);
      play(svf_start, repeat_start_play);
      play(svf_poll, repeat_poll_play);
      play(svf_result, repeat_play);

      // io_rst_n first, then core_rst_n, before the stopped run
      @(posedge io_clk);
      #(6.1);
      io_rst_n = 1'b0;
      repeat (7) @(posedge core_clk);
      #(2.9);
      core_rst_n = 1'b0;
      repeat (2) @(posedge io_clk);
      #(4.4);
      io_rst_n = 1'b1;
      repeat (3) @(posedge core_clk);
      #(0.8);
      core_rst_n = 1'b1;
      repeat (20) @(posedge io_clk);
    end

    // a second run, stopped: start, then stop at once
    play(svf_start, restart_play);
    play(svf_stop, stop_play);

    // the scans that the checks below need
    start_scan = find_scan(start_play, ir_bist_ctrl);
    status_scan = find_scan(result_play, ir_bist_status);
    count_scan = find_scan(result_play, ir_err_count);
    repeat_scan = io_reset ? find_scan(repeat_play, ir_bist_status) : -1;
    if (start_scan < 0) fail($sformatf("svf %s: no BIST_CTRL scan (instruction 0x%0h)", svf_start, ir_bist_ctrl));
    if (status_scan < 0) fail($sformatf("svf %s: no BIST_STATUS scan (instruction 0x%0h)", svf_result, ir_bist_status));
    if (count_scan < 0) fail($sformatf("svf %s: no ERR_COUNT scan (instruction 0x%0h)", svf_result, ir_err_count));
    if (io_reset && repeat_scan < 0) fail($sformatf("svf %s: no BIST_STATUS scan in the run after the resets", svf_result));
    status = status_scan >= 0 ? u_svf.scans[status_scan].captured[14:0] : 'x;
    file_word = status_scan >= 0 ? u_svf.scans[status_scan].tdo[14:0] : 'x;
    file_mask = status_scan >= 0 ? u_svf.scans[status_scan].mask[14:0] : 'x;

    // every compare holds, except the result's BIST_STATUS compare where the case expects another word
    compares = 0;
    foreach (u_svf.scans[i]) begin
      if (u_svf.scans[i].unknown) begin
        fail($sformatf("svf %s line %0d: %s %0d read 0x%0h, unknown bits", u_svf.scans[i].file, u_svf.scans[i].line,
                       u_svf.scans[i].ir ? "SIR" : "SDR", u_svf.scans[i].length, u_svf.scans[i].captured));
      end
      if (u_svf.scans[i].compared) compares++;
      if (!u_svf.scans[i].mismatch) continue;
      if ((i == status_scan || i == repeat_scan) && (expected & file_mask) !== (file_word & file_mask) &&
          u_svf.scans[i].captured[14:0] === expected) begin
        $display("gls_bist: svf %s line %0d: BIST_STATUS 0x%04h fails the file's good word 0x%04h (mask 0x%04h), as %s must",
                 u_svf.scans[i].file, u_svf.scans[i].line, u_svf.scans[i].captured[14:0], file_word, file_mask, label);
        continue;
      end
      fail($sformatf("svf %s line %0d: %s %0d read 0x%0h, expected 0x%0h mask 0x%0h", u_svf.scans[i].file,
                     u_svf.scans[i].line, u_svf.scans[i].ir ? "SIR" : "SDR", u_svf.scans[i].length,
                     u_svf.scans[i].captured, u_svf.scans[i].tdo, u_svf.scans[i].mask));
    end
    if (compares == 0) fail("no TDO compare was made");

    start_tck = start_scan >= 0 ? u_svf.scans[start_scan].update_tck : 0;
    $display("gls_bist: %0d scans, %0d compares in %0d plays of 5 files, %0d TCK cycles", u_svf.scans.size(), compares,
             u_svf.plays, u_svf.tck_count);
    if (start_scan >= 0 && bist_en_fall_tck >= 0 && status_scan >= 0) begin
      $display("gls_bist: BIST_EN of u_seg_in A high from TCK %0d to %0d after the start's Update-DR; BIST_STATUS read %0d after it",
               bist_en_rise_tck - start_tck, bist_en_fall_tck - start_tck, u_svf.scans[status_scan].update_tck - start_tck);
    end else begin
      $display("gls_bist: no whole BIST run seen at u_seg_in A");
    end
    $display("gls_bist: BIST_STATUS 0x%04h (done %b, pass %b, fail bits %03h)", status, status[1], status[2], status[14:3]);
    if (io_reset && repeat_scan >= 0) begin
      $display("gls_bist: BIST_STATUS 0x%04h in the run after core_rst_n and io_rst_n", u_svf.scans[repeat_scan].captured[14:0]);
      if (u_svf.scans[repeat_scan].captured[14:0] !== expected) begin
        fail($sformatf("%s: BIST_STATUS 0x%04h in the run after core_rst_n and io_rst_n, expected 0x%04h", label,
                       u_svf.scans[repeat_scan].captured[14:0], expected));
      end
    end
    if (count_scan >= 0) begin
      $display("gls_bist: ERR_COUNT 0x%08h", u_svf.scans[count_scan].captured[31:0]);
      if (u_svf.scans[count_scan].captured[31:0] !== 32'd0) begin
        fail($sformatf("ERR_COUNT 0x%08h without traffic since reset, not 0", u_svf.scans[count_scan].captured[31:0]));
      end
    end

    if (status !== expected) fail($sformatf("%s: BIST_STATUS 0x%04h, expected 0x%04h", label, status, expected));
    errors += mux_summary();
    if (errors == 0) $display("PASS %s: BIST_STATUS 0x%04h", label, status);
    else $display("gls_bist: %0d checks failed", errors);
    $finish;
  end

  initial begin
    @(posedge io_clk);
    mux_watch = 1'b1;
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

// one memory clock multiplexer: its io_clk and core_clk gates never pass at once, a switch between them leaves
// the macro clock pin low for a whole low phase of the clock that comes in, and no pulse on the pin is
// shorter than the high phase of the clock that drives it
module gls_bist_mux_watch #(parameter string NAME = "") (
  input logic watch,
  input logic io_gclk,
  input logic core_gclk,
  input logic macro_clk
);

  localparam realtime CORE_HIGH = 4.237;
  localparam realtime IO_HIGH = 10.0;
  localparam realtime SLACK = 0.005;

  int failures;
  int printed [string];
  int switches;
  realtime io_fall;
  realtime core_fall;
  realtime pin_rise;
  realtime pin_fall;
  realtime pin_high;
  bit last_io;
  bit pulsed;

  // a few lines of each kind
  function automatic void fail(string kind, string what);
    if (!printed.exists(kind)) printed[kind] = 0;
    if (printed[kind] < 3) $display("FAIL %s: %s at %0.3f ns", NAME, what, $realtime);
    printed[kind]++;
    failures++;
  endfunction

  initial begin
    failures = 0;
    switches = 0;
    io_fall = -1.0;
    core_fall = -1.0;
    pin_rise = -1.0;
    pin_fall = -1.0;
    pin_high = CORE_HIGH;
    pulsed = 1'b0;
  end

  always @(io_gclk or core_gclk) begin
    if (watch) begin
      if ($isunknown({io_gclk, core_gclk})) fail("gate", $sformatf("gate output unknown: io_clk %b core_clk %b", io_gclk, core_gclk));
      if (io_gclk === 1'b1 && core_gclk === 1'b1) fail("both", "io_clk and core_clk gates both pass their clock");
    end
  end

  always @(negedge io_gclk) io_fall = $realtime;
  always @(negedge core_gclk) core_fall = $realtime;

  // a switch: the first pulse of one gate after a pulse of the other
  always @(posedge io_gclk) begin
    if (watch && pulsed && !last_io) begin
      switches++;
      if ($realtime - core_fall < IO_HIGH - SLACK) fail("switch", $sformatf("core_clk to io_clk with %0.3f ns low", $realtime - core_fall));
    end
    pulsed = 1'b1;
    last_io = 1'b1;
  end

  always @(posedge core_gclk) begin
    if (watch && pulsed && last_io) begin
      switches++;
      if ($realtime - io_fall < CORE_HIGH - SLACK) fail("switch", $sformatf("io_clk to core_clk with %0.3f ns low", $realtime - io_fall));
    end
    pulsed = 1'b1;
    last_io = 1'b0;
  end

  // the pin's high phase against the gate that drives it, its low phase against the gate that ends it
  always @(macro_clk) begin
    if (watch) begin
      if ($isunknown(macro_clk)) fail("pin", "macro clock pin unknown");
      if (macro_clk === 1'b1) begin
        pin_high = io_gclk === 1'b1 ? IO_HIGH : CORE_HIGH;
        if (pin_fall >= 0.0 && $realtime - pin_fall < pin_high - SLACK) begin
          fail("low", $sformatf("macro clock pin low for %0.3f ns", $realtime - pin_fall));
        end
      end else if (macro_clk === 1'b0 && pin_rise >= 0.0 && $realtime - pin_rise < pin_high - SLACK) begin
        fail("high", $sformatf("macro clock pin high for %0.3f ns", $realtime - pin_rise));
      end
    end
    if (macro_clk === 1'b1) pin_rise = $realtime;
    if (macro_clk === 1'b0) pin_fall = $realtime;
  end

  function automatic int summary();
    $display("gls_bist: %s: %0d switches between io_clk and core_clk, %0d failures", NAME, switches, failures);
    return failures;
  endfunction

endmodule
