`timescale 1ns/1ps
module infra_bist_tb;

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
  logic test_mode = 1'b0;
  logic [15:0] pc_data = 16'd0;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_BIST_CTRL = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;
  localparam logic [3:0] IR_ERR_COUNT = 4'ha;
  localparam logic [3:0] IR_BYPASS = 4'hf;

  always #4.237 core_clk = !core_clk;
  always #10.0 io_clk = !io_clk;
  always #25.0 jtag_tck = !jtag_tck;

  dvt_chip dut (
    .pa_data(8'd0), .pa_valid(1'b0), .pa_ready(pa_ready),
    .pb_data(pb_data), .pb_par(pb_par), .pb_valid(pb_valid), .pb_ready(1'b0),
    .pc_data(pc_data), .pc_par(1'b1), .pc_valid(1'b0), .pc_ready(pc_ready),
    .pd_data(pd_data), .pd_valid(pd_valid), .pd_sob(pd_sob), .pd_ready(1'b0),
    .core_clk(core_clk), .io_clk(io_clk), .jtag_tck(jtag_tck),
    .core_rst_n(core_rst_n), .io_rst_n(io_rst_n), .jtag_trst_n(jtag_trst_n),
    .test_mode(test_mode), .scan_en(1'b0),
    .jtag_tms(jtag_tms), .jtag_tdi(jtag_tdi), .jtag_tdo(jtag_tdo)
  );

  // one stuck bit in the model of macro number corrupt
  always @(negedge core_clk) begin
    case (corrupt)
      0: dut.u_core.u_seg_in.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[300][5] = 1'b1;
      1: dut.u_core.u_seg_out.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[511][15] = 1'b0;
      2: dut.u_core.u_fifo_b.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[0][0] = 1'b1;
      3: dut.u_core.u_fifo_c.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[17][3] = 1'b1;
      4: dut.u_core.u_chroma.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[255][31] = 1'b0;
      5: dut.u_core.u_coef0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[128][63] = 1'b1;
      6: dut.u_core.u_coef1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][40] = 1'b0;
      default: ;
    endcase
  end

  localparam logic [11:0] EXPECTED_FAILS [7] = '{12'h003, 12'h00c, 12'h030, 12'h0c0, 12'h300, 12'h400, 12'h800};

  // bist_en moves only with every memory enable low in the cycles before and after
  logic [2:0] bist_en_history = 3'b000;
  logic [2:0] enable_history = 3'b000;
  wire        any_enable = dut.u_core.bist_men_a_deep || dut.u_core.bist_men_a_short ||
                           dut.u_core.bist_men_b_deep || dut.u_core.bist_men_b_short ||
                           dut.u_core.seg_wr_en || dut.u_core.seg_rd_en || dut.u_core.slot_rd_en ||
                           dut.u_core.fifo_b_mem_wr_en || dut.u_core.fifo_b_mem_rd_en ||
                           dut.u_core.fifo_c_mem_wr_en || dut.u_core.fifo_c_mem_rd_en;
  logic [2:0] reset_history = 3'b000;
  int         bist_en_changes = 0;

  // a core reset drops bist_en and the enables at once
  always @(posedge core_clk) begin
    bist_en_history <= {bist_en_history[1:0], dut.u_core.bist_en};
    enable_history <= {enable_history[1:0], any_enable};
    reset_history <= {reset_history[1:0], dut.u_core.core_rst_sync_n};
    if (bist_en_history[2] != bist_en_history[1]) begin
      bist_en_changes++;
      if (enable_history != 3'b000 && reset_history == 3'b111) fail("bist_en changed next to an active memory enable");
    end
  end

  // the io-side memory ports see no functional enable on a core_clk pulse, and the io datapath is in reset
  // before any mux lets go of io_clk and until every mux is back on it
  wire [3:0] io_port_enable = {dut.u_core.fifo_c_mem_wr_en, dut.u_core.fifo_b_mem_rd_en, dut.u_core.slot_rd_en,
                               dut.u_core.seg_wr_en};
  wire [3:0] core_pulse = {dut.u_core.u_clk_mux_fifo_c.core_gated_clk, dut.u_core.u_clk_mux_fifo_b.core_gated_clk,
                           dut.u_core.u_clk_mux_seg_out.core_gated_clk, dut.u_core.u_clk_mux_seg_in.core_gated_clk};
  wire [3:0] mux_io_enable = dut.u_core.mux_io_enable;
  wire       io_datapath_rst_n = dut.u_core.io_datapath_rst_n;
  wire       core_datapath_rst_n = dut.u_core.core_datapath_rst_n;
  wire       bist_busy = dut.u_core.bist_busy;
  logic      io_datapath_held_before = 1'b0;
  int        gate_closes = 0;

  for (genvar i = 0; i < 4; i++) begin : g_port
    always @(posedge core_pulse[i]) begin
      if (io_port_enable[i] && !dut.u_core.bist_en) fail($sformatf("functional enable on a core_clk pulse of mux %0d", i));
    end
    always @(negedge mux_io_enable[i]) begin
      if (dut.u_core.io_rst_sync_n && !io_datapath_held_before) fail($sformatf("mux %0d left io_clk with the io datapath out of reset", i));
      gate_closes++;
    end
  end

  always @(posedge io_clk) io_datapath_held_before <= !io_datapath_rst_n;
  always @(posedge io_datapath_rst_n) if (mux_io_enable != 4'hf) fail("io datapath left reset with a mux off io_clk");
  always @(posedge bist_busy) begin
    #(1);
    @(posedge core_clk);
    #0.1;
    if (core_datapath_rst_n) fail("core datapath out of reset during a run");
  end

  task automatic fail(input string what);
    errors++;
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

  logic [31:0] value;
  logic [14:0] status;
  logic [3:0]  captured;
  int          stop_cycles;
  int          worst_stop = 0;
  realtime     update_time;

  logic [7:0] cfg_data;

  // a packet of one pair, then the take of a slot that carries the registers, both forced
  task automatic write_qno_min(input logic [3:0] qno_min);
    cfg_data = {4'd0, qno_min};
    @(negedge io_clk);
    force dut.u_core.cfg_wr_en = 1'b1;
    force dut.u_core.cfg_wr_addr = 8'h01;
    force dut.u_core.cfg_wr_data = cfg_data;
    force dut.u_core.cfg_release = 1'b1;
    @(negedge io_clk);
    release dut.u_core.cfg_wr_en;
    release dut.u_core.cfg_wr_addr;
    release dut.u_core.cfg_wr_data;
    release dut.u_core.cfg_release;
    #(1us);
    if (dut.u_core.io_qno_min != qno_min) fail("configuration registers did not take a packet");
    if (dut.u_core.cfg_qno_min == qno_min && qno_min != 4'd0) fail("core copy of the configuration changed with no slot taken");
    @(negedge core_clk);
    force dut.u_core.u_cfg_sync.held_config = {dut.u_core.io_sta_out, dut.u_core.io_qno_min, dut.u_core.io_encode_enable,
                                               dut.u_core.io_decode_enable};
    force dut.u_core.u_cfg_sync.slot_taken = 1'b1;
    @(negedge core_clk);
    release dut.u_core.u_cfg_sync.held_config;
    release dut.u_core.u_cfg_sync.slot_taken;
    if (dut.u_core.cfg_qno_min != qno_min) fail("core copy of the configuration did not follow a slot take");
  endtask

  // a stop forced into the controller in the given state; counts core_clk edges until busy falls
  task automatic stop_in_state(input int state, input int extra);
    shift_ir(IR_BIST_CTRL, captured);
    shift_dr(2, 32'd1, value);
    wait (dut.u_core.u_mbist.state == state);
    repeat (extra) @(posedge core_clk);
    #0.1;
    if (dut.u_core.u_mbist.state != state) begin
      fail($sformatf("state %0d left before the stop", state));
    end
    force dut.u_core.u_mbist.stop = 1'b1;
    @(posedge core_clk);
    #0.1;
    release dut.u_core.u_mbist.stop;
    stop_cycles = 0;
    while (bist_busy) begin
      @(posedge core_clk);
      #0.1;
      stop_cycles++;
    end
    if (stop_cycles > worst_stop) worst_stop = stop_cycles;
    $display("stop in state %0d (+%0d): busy fell %0d core_clk edges after", state, extra, stop_cycles);
    #(2us);
    read_dr(IR_BIST_STATUS, 15, value);
    if (value[2:0] != 3'b000) fail($sformatf("stop in state %0d: status %b", state, value[14:0]));
  endtask

  initial begin
    #40;
    io_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // no control output is unknown after the resets
    #1us;
    if ($isunknown({pa_ready, pb_valid, pc_ready, pd_valid, pd_sob, jtag_tdo})) begin
      fail($sformatf("unknown control output: pa_ready %b pb_valid %b pc_ready %b pd_valid %b pd_sob %b jtag_tdo %b",
                     pa_ready, pb_valid, pc_ready, pd_valid, pd_sob, jtag_tdo));
    end

    // the first tck edge after jtag_trst_n rises already moves the state machine
    @(negedge jtag_tck);
    #5;
    jtag_trst_n = 1'b1;
    jtag_tms = 1'b0;
    @(posedge jtag_tck);
    shift_ir(IR_BYPASS, captured);
    if (captured != 4'b0001) fail($sformatf("first instruction scan captured %b", captured));
    shift_dr(8, 32'h0000_00a5, value);
    if (value[7:0] != 8'h4a) fail($sformatf("bypass returned %h", value[7:0]));

    // five tck with tms high reset to IDCODE
    tms_steps(8'b0001_1111, 5);
    tms_steps(8'b0, 1);
    shift_dr(32, 32'd0, value);
    if (value != 32'h1d7c_2001) fail($sformatf("idcode %h", value));

    // jtag_trst_n alone also selects IDCODE
    shift_ir(IR_ERR_COUNT, captured);
    jtag_trst_n = 1'b0;
    #60;
    jtag_trst_n = 1'b1;
    tms_steps(8'b0, 1);
    shift_dr(32, 32'd0, value);
    if (value != 32'h1d7c_2001) fail($sformatf("idcode after jtag_trst_n %h", value));

    read_dr(IR_ERR_COUNT, 32, value);
    if (value != 32'd0) fail($sformatf("error counters %h", value));
    read_dr(IR_BIST_STATUS, 15, value);
    if (value[14:0] != 15'd0) fail($sformatf("status before bist %h", value[14:0]));

    // good memories
    run_bist(status);
    $display("bist status on good memories: %b", status);
    if (status != 15'b000000000000_110) fail($sformatf("good memories: status %b", status));

    // stop in mid-run
    shift_ir(IR_BIST_CTRL, captured);
    shift_dr(2, 32'd1, value);
    #(20us);
    read_dr(IR_BIST_STATUS, 15, value);
    if (value[0] != 1'b1) fail($sformatf("bist not busy: %b", value[14:0]));
    shift_ir(IR_BIST_CTRL, captured);
    shift_dr(2, 32'd2, value);
    #(5us);
    read_dr(IR_BIST_STATUS, 15, value);
    if (value[2:0] != 3'b000) fail($sformatf("stopped bist: %b", value[14:0]));

    // a configuration write, followed by the core copy
    write_qno_min(4'd9);

    // a start puts both datapaths in reset and closes ports A and C within 20 tck
    shift_ir(IR_BIST_CTRL, captured);
    if (!pa_ready || !pc_ready) fail("ports A and C not ready before the start");
    tms_steps(8'b001, 3);
    tck_cycle(1'b0, 1'b1, captured[0]);
    tck_cycle(1'b1, 1'b0, captured[0]);
    tms_steps(8'b1, 1);
    update_time = $realtime;
    tms_steps(8'b0, 1);
    fork
      wait (!pa_ready && !pc_ready);
      #(20 * 50ns);
    join_any
    disable fork;
    if (pa_ready || pc_ready) fail("ports A and C still ready 20 tck after the start");
    $display("ports closed %0.1f ns after the update-dr of the start", $realtime - update_time);
    wait (dut.u_core.u_mbist.state == 3);
    if (io_datapath_rst_n || core_datapath_rst_n) fail("a datapath out of reset in the march");
    if (gate_closes < 4) fail("the muxes did not leave io_clk");
    if (dut.u_core.cfg_qno_min != 4'd9) fail("core copy of the configuration lost in the run");
    if (dut.u_core.io_qno_min != 4'd9) fail("io configuration lost in the run");

    // io_rst_n pulses in the run disturb nothing
    repeat (3) begin
      #(7us);
      io_rst_n = 1'b0;
      #(133);
      io_rst_n = 1'b1;
      #(500);
      if (io_datapath_rst_n) fail("io datapath left reset in the run");
    end
    wait (!bist_busy);
    #(5us);
    read_dr(IR_BIST_STATUS, 15, value);
    if (value[14:0] != 15'b000000000000_110) fail($sformatf("run with io resets: status %b", value[14:0]));
    if (dut.u_core.cfg_qno_min != dut.u_core.io_qno_min) fail("core copy of the configuration differs after the run");
    if (!io_datapath_rst_n || !core_datapath_rst_n || !pa_ready || !pc_ready) fail("datapaths not back after the run");

    // io_rst_n held low across the end of the run
    shift_ir(IR_BIST_CTRL, captured);
    shift_dr(2, 32'd1, value);
    #(20us);
    io_rst_n = 1'b0;
    wait (!bist_busy);
    #(3us);
    if (io_datapath_rst_n) fail("io datapath out of reset under io_rst_n");
    if (!core_datapath_rst_n) fail("core datapath still in reset after the run");
    read_dr(IR_BIST_STATUS, 15, value);
    if (value[14:0] != 15'b000000000000_110) fail($sformatf("run with io reset held across its end: status %b", value[14:0]));
    io_rst_n = 1'b1;
    #(2us);
    if (!io_datapath_rst_n || !pa_ready) fail("io datapath not back after io_rst_n");
    run_bist(status);
    if (status != 15'b000000000000_110) fail($sformatf("run after io reset held across the end: status %b", status));

    // core_rst_n in a run ends it
    shift_ir(IR_BIST_CTRL, captured);
    shift_dr(2, 32'd1, value);
    #(20us);
    core_rst_n = 1'b0;
    #(77);
    core_rst_n = 1'b1;
    #(3us);
    if (bist_busy) fail("busy after core_rst_n in a run");
    if (!io_datapath_rst_n || !core_datapath_rst_n || !pa_ready || !pc_ready) fail("datapaths not back after core_rst_n in a run");
    run_bist(status);
    if (status != 15'b000000000000_110) fail($sformatf("run after core reset in a run: status %b", status));

    // a plain run keeps the configuration and the core copy takes it again
    write_qno_min(4'd6);
    run_bist(status);
    if (status != 15'b000000000000_110) fail($sformatf("run with a configuration: status %b", status));
    if (dut.u_core.io_qno_min != 4'd6 || dut.u_core.cfg_qno_min != 4'd6) fail("configuration not kept through a run");

    // a stop in each busy state, within the bound
    stop_in_state(1, 0);
    stop_in_state(2, 0);
    stop_in_state(2, 1);
    stop_in_state(3, 0);
    stop_in_state(3, 500);
    stop_in_state(4, 0);
    stop_in_state(4, 3);
    stop_in_state(5, 0);
    stop_in_state(5, 1);
    stop_in_state(6, 0);
    $display("worst stop: %0d core_clk edges", worst_stop);
    if (worst_stop > 8) fail($sformatf("stop took %0d core_clk edges", worst_stop));

    // a stop in mid-run with io_rst_n held low ends within the bound too
    shift_ir(IR_BIST_CTRL, captured);
    shift_dr(2, 32'd1, value);
    #(20us);
    io_rst_n = 1'b0;
    #(1us);
    force dut.u_core.u_mbist.stop = 1'b1;
    @(posedge core_clk);
    #0.1;
    release dut.u_core.u_mbist.stop;
    stop_cycles = 0;
    while (bist_busy) begin
      @(posedge core_clk);
      #0.1;
      stop_cycles++;
    end
    if (stop_cycles > 8) fail($sformatf("stop under io_rst_n took %0d core_clk edges", stop_cycles));
    io_rst_n = 1'b1;
    #(2us);

    // a stuck bit in each macro in turn shows in that macro's fail bits only
    for (int m = 0; m < 7; m++) begin
      corrupt = m;
      run_bist(status);
      corrupt = -1;
      $display("bist status with macro %0d corrupted: %b", m, status);
      if (status != {EXPECTED_FAILS[m], 3'b010}) fail($sformatf("macro %0d corrupted: status %b", m, status));
    end

    // good again
    run_bist(status);
    if (status != 15'b000000000000_110) fail($sformatf("second good run: status %b", status));

    // test mode puts the chain ends on port B and takes the chain inputs from port C
    test_mode = 1'b1;
    pc_data = 16'ha5c3;
    #100;
    if (dut.u_core.scan_in != 8'hc3) fail($sformatf("scan_in %h", dut.u_core.scan_in));
    if (pb_data[7:0] != dut.u_core.scan_out) fail($sformatf("pb_data %h, scan_out %h", pb_data[7:0], dut.u_core.scan_out));
    test_mode = 1'b0;

    if (bist_en_changes != 52) fail($sformatf("bist_en changed %0d times", bist_en_changes));
    if (errors == 0) $display("PASS infra_bist_tb");
    else $display("FAIL infra_bist_tb: %0d errors", errors);
    $finish;
  end

endmodule
