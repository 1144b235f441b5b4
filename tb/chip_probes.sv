`timescale 1ns/1ps

module chip_probes;
  import segment_scoreboard_pkg::*;

  // clock mux monitors at the gate cells
  `define MUX_MONITOR(mux) \
    clock_mux_monitor #(.NAME(`"mux`")) u_check_``mux ( \
      .io_clk(dvt_tb.dut.u_core.u_clk_mux_``mux.u_gate_io.u_cell.CLK), \
      .io_gate(dvt_tb.dut.u_core.u_clk_mux_``mux.u_gate_io.u_cell.GATE), \
      .io_test(dvt_tb.dut.u_core.u_clk_mux_``mux.u_gate_io.u_cell.SCE), \
      .io_gclk(dvt_tb.dut.u_core.u_clk_mux_``mux.u_gate_io.u_cell.GCLK), \
      .core_clk(dvt_tb.dut.u_core.u_clk_mux_``mux.u_gate_core.u_cell.CLK), \
      .core_gate(dvt_tb.dut.u_core.u_clk_mux_``mux.u_gate_core.u_cell.GATE), \
      .core_test(dvt_tb.dut.u_core.u_clk_mux_``mux.u_gate_core.u_cell.SCE), \
      .core_gclk(dvt_tb.dut.u_core.u_clk_mux_``mux.u_gate_core.u_cell.GCLK), \
      .armed(dvt_tb.mux_armed) \
    );

  `MUX_MONITOR(seg_in)
  `MUX_MONITOR(seg_out)
  `MUX_MONITOR(fifo_b)
  `MUX_MONITOR(fifo_c)

  // io-side memory enables at each change of clock source and of BIST_EN
  `define ENABLE_MONITOR(mux, memory, side) \
    memory_enable_monitor #(.NAME(`"memory`")) u_enable_``memory ( \
      .io_gclk(dvt_tb.dut.u_core.u_clk_mux_``mux.u_gate_io.u_cell.GCLK), \
      .core_gclk(dvt_tb.dut.u_core.u_clk_mux_``mux.u_gate_core.u_cell.GCLK), \
      .men(dvt_tb.dut.u_core.memory.side``_men), \
      .bist_en(dvt_tb.dut.u_core.memory.side``_bist_en), \
      .armed(dvt_tb.mux_armed) \
    );

  `ENABLE_MONITOR(seg_in, u_seg_in, a)
  `ENABLE_MONITOR(seg_out, u_seg_out, b)
  `ENABLE_MONITOR(fifo_b, u_fifo_b, b)
  `ENABLE_MONITOR(fifo_c, u_fifo_c, a)

  // both ports of every two-port macro, a word at a time
  `define WORD_MONITOR(memory, bits, a_io, b_io) \
    macro_word_monitor #(.NAME(`"memory`"), .ADDRESS_BITS(bits), .A_ON_IO(a_io), .B_ON_IO(b_io)) u_words_``memory ( \
      .a_clk(dvt_tb.dut.u_core.memory.a_clk), \
      .a_men(dvt_tb.dut.u_core.memory.a_men), \
      .a_wen(dvt_tb.dut.u_core.memory.a_wen), \
      .a_ren(dvt_tb.dut.u_core.memory.a_ren), \
      .a_addr(dvt_tb.dut.u_core.memory.a_addr), \
      .a_bist_en(dvt_tb.dut.u_core.memory.a_bist_en), \
      .b_clk(dvt_tb.dut.u_core.memory.b_clk), \
      .b_men(dvt_tb.dut.u_core.memory.b_men), \
      .b_wen(dvt_tb.dut.u_core.memory.b_wen), \
      .b_ren(dvt_tb.dut.u_core.memory.b_ren), \
      .b_addr(dvt_tb.dut.u_core.memory.b_addr), \
      .b_bist_en(dvt_tb.dut.u_core.memory.b_bist_en), \
      .armed(dvt_tb.mux_armed) \
    );

  `WORD_MONITOR(u_seg_in, 9, 1'b1, 1'b0)
  `WORD_MONITOR(u_seg_out, 9, 1'b0, 1'b1)
  `WORD_MONITOR(u_fifo_b, 8, 1'b0, 1'b1)
  `WORD_MONITOR(u_fifo_c, 8, 1'b1, 1'b0)
  `WORD_MONITOR(u_chroma, 8, 1'b0, 1'b0)

  function automatic void report();
    if (u_words_u_seg_in.accesses[0] == 0)
      return;
    $display("  %s", u_words_u_seg_in.summary());
    $display("  %s", u_words_u_seg_out.summary());
    $display("  %s", u_words_u_fifo_b.summary());
    $display("  %s", u_words_u_fifo_c.summary());
    $display("  %s", u_words_u_chroma.summary());
  endfunction

  // a read of the word of u_seg_in that port A writes, through port B in the next core_clk cycle
  int clash_address;

  task automatic force_word_clash();
    @(posedge dvt_tb.dut.u_core.u_seg_in.a_clk iff (dvt_tb.dut.u_core.u_seg_in.a_men === 1'b1
                                                    && dvt_tb.dut.u_core.u_seg_in.a_wen === 1'b1));
    clash_address = int'(dvt_tb.dut.u_core.u_seg_in.a_addr);
    @(negedge dvt_tb.core_clk);
    force dvt_tb.dut.u_core.u_seg_in.b_men = 1'b1;
    force dvt_tb.dut.u_core.u_seg_in.b_ren = 1'b1;
    force dvt_tb.dut.u_core.u_seg_in.b_addr = 9'(clash_address);
    @(negedge dvt_tb.core_clk);
    release dvt_tb.dut.u_core.u_seg_in.b_men;
    release dvt_tb.dut.u_core.u_seg_in.b_ren;
    release dvt_tb.dut.u_core.u_seg_in.b_addr;
  endtask

  initial
    if ($test$plusargs("bad_word_owner")) begin
      wait (dvt_tb.started);
      force_word_clash();
    end

  // The status that a copy at each core_clk edge would take, kept where it changes, so that a capture can
  // be judged against the edges before it. +bad_capture_age holds the copy's request in the core, so that
  // the captures grow old.
  wire [46:0] status_now = {dvt_tb.dut.u_core.u_status_regs.port_a_count, dvt_tb.dut.u_core.u_status_regs.vld_count,
                            dvt_tb.dut.u_core.u_status_regs.malformed_count,
                            dvt_tb.dut.u_core.u_status_regs.parity_count, dvt_tb.dut.u_core.u_status_regs.bist_fail,
                            dvt_tb.dut.u_core.u_status_regs.bist_pass, dvt_tb.dut.u_core.u_status_regs.bist_done,
                            dvt_tb.dut.u_core.u_status_regs.bist_busy};
  logic [46:0] status_next;
  logic [46:0] status_last = 'x;
  realtime status_time[$];
  logic [46:0] status_value[$];
  int status_changes;

  always @(negedge dvt_tb.core_clk)
    status_next = status_now;

  always @(posedge dvt_tb.core_clk)
    if (status_next !== status_last) begin
      status_time.push_back($realtime);
      status_value.push_back(status_next);
      status_last = status_next;
      status_changes++;
    end

  // whether value equals, in the bits of mask, what a copy at some core_clk edge from first to last took
  function automatic bit status_seen(realtime first, realtime last, logic [46:0] value, logic [46:0] mask);
    logic [46:0] held = 'x;
    foreach (status_time[i]) begin
      if (status_time[i] <= first)
        held = status_value[i];
      else if (status_time[i] <= last && ((status_value[i] ^ value) & mask) === '0)
        return 1'b1;
    end
    return ((held ^ value) & mask) === '0;
  endfunction

  task automatic stall_status_copy();
    force dvt_tb.dut.u_core.u_status_regs.status_req_core = 1'b0;
  endtask

  // decoder events, and those while the core's crossing reset is on
  int decoder_events_in_reset;
  wire decoder_event = dvt_tb.dut.u_core.vld_err;

  always @(negedge dvt_tb.core_clk)
    if (dvt_tb.dut.u_core.vld_err === 1'b1 && dvt_tb.dut.u_core.core_xrst === 1'b1)
      decoder_events_in_reset++;

  // decoder events of the segment held across a reset, from the bench's mark to the decoder's next release
  bit decoder_hold_marked;
  int decoder_events_held;

  always @(negedge dvt_tb.core_clk)
    if (decoder_hold_marked) begin
      if (dvt_tb.dut.u_core.vld_err === 1'b1)
        decoder_events_held++;
      if (dvt_tb.dut.u_core.seg_in_cons_release === 1'b1)
        decoder_hold_marked = 1'b0;
    end

  // ports A and C take nothing while the io_clk gate of their macro is closed
  always @(posedge dvt_tb.io_sample) begin
    if (dvt_tb.mux_armed && dvt_tb.pa_valid === 1'b1 && dvt_tb.pa_ready === 1'b1 && u_check_seg_in.io_open !== 1'b1)
      bench_fail($sformatf("port A takes a byte at %0t with the io_clk gate of u_seg_in closed", $realtime));
    if (dvt_tb.mux_armed && dvt_tb.pc_valid === 1'b1 && dvt_tb.pc_ready === 1'b1 && u_check_fifo_c.io_open !== 1'b1)
      bench_fail($sformatf("port C takes a word at %0t with the io_clk gate of u_fifo_c closed", $realtime));
  end

  // busy of the BIST controller, and the stop bound counted from the core_clk edge that takes a stop
  wire busy = dvt_tb.dut.u_core.u_mbist.busy;
  wire stop = dvt_tb.dut.u_core.u_mbist.stop;
  int stop_cycles = -1;
  int stop_bound = dvt_tb.STOP_BOUND_CYCLES;
  int longest_stop = -1;
  int last_stop = -1;

  initial
    void'($value$plusargs("stop_bound=%d", stop_bound));

  always @(posedge dvt_tb.core_clk) begin
    if (stop_cycles >= 0 && busy === 1'b1) begin
      stop_cycles++;
      if (stop_cycles > stop_bound)
        bench_fail($sformatf("busy still high at %0t, %0d core_clk cycles after a stop", $realtime, stop_cycles));
    end
    if (busy !== 1'b1) begin
      if (stop_cycles > longest_stop)
        longest_stop = stop_cycles;
      if (stop_cycles >= 0)
        last_stop = stop_cycles;
      stop_cycles = -1;
    end else if (stop === 1'b1 && stop_cycles < 0) begin
      stop_cycles = 0;
    end
  end

  // the decoder releases an input slot at the next core_clk edge
  wire input_release = dvt_tb.dut.u_core.u_seg_in_xfer.cons_valid && dvt_tb.dut.u_core.u_seg_in_xfer.cons_release;

  // decoder sequencer state and the encoder's spill words still to place, for the core reset points
  wire [4:0] decoder_state = dvt_tb.dut.u_core.u_vld.state;
  wire [11:0] spill_pending = dvt_tb.dut.u_core.u_vlc_enc.spill_pending;
  wire header_write = dvt_tb.dut.u_core.fifo_b_wr_en === 1'b1 && dvt_tb.dut.u_core.fifo_b_wr_data[15:12] == 4'b1011;

  // the last segment header that the decoder wrote into FIFO B
  logic [15:0] input_header;

  always @(posedge dvt_tb.core_clk)
    if (dvt_tb.dut.u_core.fifo_b_wr_en === 1'b1 && dvt_tb.dut.u_core.fifo_b_wr_data[15]
        && dvt_tb.dut.u_core.fifo_b_wr_data[14:12] == 3'b011)
      input_header <= dvt_tb.dut.u_core.fifo_b_wr_data;

  // core_clk edges numbered here, so that a stop is placed against the edges at which busy rises and
  // falls; busy moves after the edge's own count
  longint edges;
  longint stop_edge = -1;
  longint rise_edge = -1;
  longint fall_edge = -1;

  always @(posedge dvt_tb.core_clk) begin
    edges++;
    if (stop === 1'b1)
      stop_edge = edges;
  end

  always @(posedge busy) begin
    rise_edge = edges;
    last_stop = -1;
  end

  always @(negedge busy)
    fall_edge = edges;

  // A stop pulse placed in the core, high at the given numbered edge only, for cycles of a run that no
  // TAP command can reach. The count is read at falling edges, since at a rising edge it may not have
  // moved yet.
  task automatic force_stop_at(longint target);
    @(negedge dvt_tb.core_clk);
    while (edges < target - 1)
      @(negedge dvt_tb.core_clk);
    force dvt_tb.dut.u_core.u_mbist.stop = 1'b1;
    @(negedge dvt_tb.core_clk);
    release dvt_tb.dut.u_core.u_mbist.stop;
  endtask

endmodule

module memory_enable_monitor
  import segment_scoreboard_pkg::*;
#(
  parameter string NAME = "memory"
) (
  input wire io_gclk,
  input wire core_gclk,
  input wire men,
  input wire bist_en,
  input wire armed
);

  // +bad_men_check takes the enable from the wrong side of each switch, so that the check must fail
  bit bad = $test$plusargs("bad_men_check");
  bit last_from_io = 1'b1;
  logic last_men;

  function void fail(string message);
    bench_fail($sformatf("enable of %s: %s", NAME, message));
  endfunction

  always @(posedge io_gclk) begin
    if (armed && !last_from_io && (men !== 1'b0 || last_men !== 1'b0))
      fail($sformatf("MEN %b at the first io_clk pulse at %0t, %b at the last core_clk pulse before it", men,
                     $realtime, last_men));
    last_from_io = 1'b1;
    last_men = bad ? ~men : men;
  end

  always @(posedge core_gclk) begin
    if (armed && last_from_io && (men !== 1'b0 || last_men !== 1'b0))
      fail($sformatf("MEN %b at the first core_clk pulse at %0t, %b at the last io_clk pulse before it", men,
                     $realtime, last_men));
    last_from_io = 1'b0;
    last_men = bad ? ~men : men;
  end

  always @(bist_en)
    if (armed && men !== 1'b0)
      fail($sformatf("MEN %b when BIST_EN changes to %b at %0t", men, bist_en, $realtime));

endmodule
