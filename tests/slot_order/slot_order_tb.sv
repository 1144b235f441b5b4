`timescale 1ns/1ps

// Output slot order when port D finds both output slots committed with slot 1 the older.
//
// A bench top of its own, outside the chip bench, built from the chip bench's drivers, monitors and
// scoreboard (see files.f). It reaches the one state in which the output crossing (u_seg_out_xfer)
// chooses between two committed slots, with io_clk running and every pin within the interface:
//
//   1. pd_ready is held low from power-on, so port D takes segment 0 into slot 0 and offers its byte 0.
//   2. Port C sends segments 0 to 3 of the tb_short case. The encoder commits segment 1 into slot 1,
//      and segment 2 waits for a free slot.
//   3. Ten bytes of segment 0 move, which commits slot 0 to the pins, so slot 1 becomes the older.
//   4. io_rst_n is held low for RESET_US. Port D cuts segment 0 and its slot returns to the encoder, which
//      is not reset and commits segment 2 into slot 0 while io_rst_n is still low, so both output slots
//      are committed when the reset ends.
//   5. Once the reset is over, port D must take slot 1 (the older) first: segment 1, then segment 2,
//      then segment 3, and nothing else lost.
//
// The order and the losses are judged on the pins, by the port D scoreboard with no skip allowed after
// the reset, and by the order list below. Two read-only probes of u_seg_out_xfer make sure that the
// state was reached, so that a drift of the timing fails instead of silently passing without it: the
// commit of segment 2 must fall while io_rst_n is low, and the first slot that port D takes after the
// reset must be taken with both slots available and slot 1 the older.
//
// Options: +reset_us=N (default 40); +short_reset ends the reset after 1 us, before the commit, so that
// the coverage check must fail on the RTL.
module slot_order_tb;
  import segment_scoreboard_pkg::*;

  localparam int SEGMENT_BYTES = 385;
  localparam logic [2:0] KIND_SEGMENT = 3'b011;

  // clocks: the same periods and offsets as the chip bench
  real core_period;
  real io_period;
  real tck_period;
  logic core_clk;
  logic io_clk;
  logic io_sample;
  logic jtag_tck;
  logic tck_sample;

  initial begin
    core_period = 8.474;
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    io_period = 20.0;
    io_clk = 1'b0;
    io_sample = 1'b0;
    #(3.14159);
    forever begin
      io_sample = 1'b1;
      #1.0;
      io_clk = 1'b1;
      io_sample = 1'b0;
      #(io_period / 2.0);
      io_clk = 1'b0;
      #(io_period / 2.0 - 1.0);
    end
  end

  initial begin
    tck_period = 50.0;
    jtag_tck = 1'b0;
    tck_sample = 1'b0;
    #(7.389);
    forever begin
      tck_sample = 1'b1;
      #1.0;
      jtag_tck = 1'b1;
      tck_sample = 1'b0;
      #(tck_period / 2.0);
      jtag_tck = 1'b0;
      #(tck_period / 2.0 - 1.0);
    end
  end

  // chip
  logic core_rst_n;
  logic io_rst_n;
  logic jtag_trst_n;
  logic test_mode;
  logic scan_en;
  wire [7:0] pa_data;
  wire pa_valid;
  wire pa_ready;
  wire [15:0] pb_data;
  wire pb_par;
  wire pb_valid;
  wire pb_ready;
  wire [15:0] pc_data;
  wire pc_par;
  wire pc_valid;
  wire pc_ready;
  wire [7:0] pd_data;
  wire pd_valid;
  wire pd_sob;
  wire pd_ready;
  wire jtag_tms;
  wire jtag_tdi;
  wire jtag_tdo;

  dvt_chip dut (
    .pa_data(pa_data),
    .pa_valid(pa_valid),
    .pa_ready(pa_ready),
    .pb_data(pb_data),
    .pb_par(pb_par),
    .pb_valid(pb_valid),
    .pb_ready(pb_ready),
    .pc_data(pc_data),
    .pc_par(pc_par),
    .pc_valid(pc_valid),
    .pc_ready(pc_ready),
    .pd_data(pd_data),
    .pd_valid(pd_valid),
    .pd_sob(pd_sob),
    .pd_ready(pd_ready),
    .core_clk(core_clk),
    .io_clk(io_clk),
    .jtag_tck(jtag_tck),
    .core_rst_n(core_rst_n),
    .io_rst_n(io_rst_n),
    .jtag_trst_n(jtag_trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .jtag_tms(jtag_tms),
    .jtag_tdi(jtag_tdi),
    .jtag_tdo(jtag_tdo)
  );

  port_a_driver u_port_a (
    .clk(io_clk),
    .sample(io_sample),
    .data(pa_data),
    .valid(pa_valid),
    .ready(pa_ready)
  );

  port_b_monitor u_port_b (
    .clk(io_clk),
    .sample(io_sample),
    .data(pb_data),
    .par(pb_par),
    .valid(pb_valid),
    .ready(pb_ready)
  );

  port_c_driver u_port_c (
    .clk(io_clk),
    .sample(io_sample),
    .data(pc_data),
    .par(pc_par),
    .valid(pc_valid),
    .ready(pc_ready)
  );

  port_d_monitor u_port_d (
    .core_clk(core_clk),
    .clk(io_clk),
    .sample(io_sample),
    .data(pd_data),
    .valid(pd_valid),
    .sob(pd_sob),
    .ready(pd_ready)
  );

  jtag_driver u_jtag (
    .tck(jtag_tck),
    .sample(tck_sample),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo)
  );

  realtime deadline = 400.0e3;

  function automatic void fail(string message);
    if (bench_failed)
      return;
    $display("  %s", u_port_d.board.summary());
    $display("  port C %0d of %0d words, time %0t", u_port_c.position, u_port_c.size(), $realtime);
    bench_fail($sformatf("slot_order: %s", message));
  endfunction

  initial begin
    forever begin
      #(1.0e3);
      if ($realtime > deadline)
        fail("watchdog: the run did not finish in time");
    end
  end

  always @(posedge io_sample) begin
    if (core_rst_n === 1'b1 && io_rst_n === 1'b1 && $isunknown({pa_ready, pb_valid, pc_ready, pd_valid}))
      fail($sformatf("unknown ready or valid at %0t", $realtime));
    if (pd_valid === 1'b1 && $isunknown({pd_data, pd_sob}))
      fail($sformatf("unknown port D byte at %0t", $realtime));
  end

  // case files
  logic [31:0] file_buffer [0:(1 << 19) - 1];

  function automatic void read_hex(string path, ref int unsigned values[$]);
    int handle;
    values.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      return;
    end
    $fclose(handle);
    foreach (file_buffer[i])
      file_buffer[i] = '1;
    $readmemh(path, file_buffer);
    foreach (file_buffer[i]) begin
      if (file_buffer[i] == '1)
        break;
      values.push_back(file_buffer[i]);
    end
  endfunction

  // port C words of segments first to first + count - 1 of a case
  function automatic void load_port_c_segments(string name, int first, int count);
    int unsigned values[$];
    int seen = -1;
    read_hex($sformatf("tests/cases/%s_pc.hex", name), values);
    foreach (values[i]) begin
      if (values[i][15] && values[i][14:12] == KIND_SEGMENT)
        seen++;
      if (seen >= first && seen < first + count)
        u_port_c.add(values[i][16:0]);
    end
    if (seen < first + count - 1)
      fail($sformatf("case %s has %0d port C segments, %0d needed", name, seen + 1, first + count));
  endfunction

  // port D expectation: segments 0 to count - 1 of a case, so that the board's numbers are the case's
  function automatic void load_port_d_segments(string name, int count);
    int unsigned values[$];
    int unsigned segment[$];
    read_hex($sformatf("tests/cases/%s_pd_expected.hex", name), values);
    if (values.size() < count * SEGMENT_BYTES)
      fail($sformatf("case %s has %0d port D bytes, %0d needed", name, values.size(), count * SEGMENT_BYTES));
    for (int k = 0; k < count; k++) begin
      segment.delete();
      for (int i = 0; i < SEGMENT_BYTES; i++)
        segment.push_back(values[k * SEGMENT_BYTES + i]);
      u_port_d.board.add_segment(segment);
    end
  endfunction

  // probes of the output crossing, read only
  bit reset_on;
  bit reset_started;
  bit committed_in_reset;
  realtime commit_time;
  bit take_seen;
  logic [1:0] take_avail;
  logic take_older;
  logic take_slot;
  realtime take_time;

  always @(posedge core_clk) begin
    if (reset_on && dut.u_core.u_seg_out_xfer.commit === 1'b1 && !committed_in_reset) begin
      committed_in_reset = 1'b1;
      commit_time = $realtime;
      $display("%0t segment 2 committed into slot %0d while io_rst_n is low", $realtime,
               dut.u_core.u_seg_out_xfer.prod_slot);
    end
  end

  always @(posedge io_sample) begin
    if (reset_started && !take_seen && dut.u_core.u_seg_out_xfer.take === 1'b1
        && dut.u_core.io_datapath_rst_n === 1'b1) begin
      take_seen = 1'b1;
      take_avail = dut.u_core.u_seg_out_xfer.slot_avail;
      take_older = dut.u_core.u_seg_out_xfer.older_cons;
      take_slot = dut.u_core.u_seg_out_xfer.take_slot;
      take_time = $realtime;
      $display("%0t first slot taken by port D since the reset began: slot %0d, available %b, older %0d",
               $realtime, take_slot, take_avail, take_older);
    end
  end

  // the order in which port D completes segments
  int d_order[$];
  int d_completed;

  always @(posedge io_clk) begin
    #2;
    if (u_port_d.board.completed != d_completed) begin
      d_completed = u_port_d.board.completed;
      d_order.push_back(u_port_d.board.next_segment - 1);
      $display("%0t port D completed segment %0d", $realtime, u_port_d.board.next_segment - 1);
    end
  end

  task automatic power_on();
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    io_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    u_port_b.note_reset();
    repeat (8)
      @(posedge io_clk);
    #(4.7);
    u_port_b.discarding = 1'b0;
    u_port_d.discarding = 1'b0;
    io_rst_n = 1'b1;
    #(6.3);
    core_rst_n = 1'b1;
    repeat (6)
      @(posedge io_clk);
  endtask

  task automatic run();
    int reset_us = 40;
    string order;
    void'($value$plusargs("reset_us=%d", reset_us));
    if ($test$plusargs("short_reset"))
      reset_us = 1;

    load_port_c_segments("tb_short", 0, 4);
    load_port_d_segments("tb_short", 4);
    u_port_d.hold_low = 1'b1;
    power_on();

    // port C sends segments 0 to 3; segment 0 sits in slot 0 on port D, segment 1 in slot 1
    u_port_c.stop_at = u_port_c.size();
    while (!u_port_c.done())
      @(posedge io_clk);
    #(60.0e3);
    if (pd_valid !== 1'b1 || pd_sob !== 1'b1 || u_port_d.board.completed != 0 || u_port_d.position != 0)
      fail($sformatf("port D does not offer byte 0 of segment 0 before the reset (pd_valid %b pd_sob %b)",
                     pd_valid, pd_sob));
    if (dut.u_core.u_seg_out_xfer.filled !== 2'b11 || dut.u_core.u_seg_out_xfer.older !== 1'b0)
      fail($sformatf("with byte 0 offered the encoder shows committed slots %b, older %b; expected 11, older 0",
                     dut.u_core.u_seg_out_xfer.filled, dut.u_core.u_seg_out_xfer.older));

    // ten bytes of segment 0 move
    u_port_d.hold_low = 1'b0;
    while (u_port_d.position < 10)
      @(posedge io_clk);
    u_port_d.hold_low = 1'b1;
    repeat (20)
      @(posedge io_clk);
    if (dut.u_core.u_seg_out_xfer.filled !== 2'b10 || dut.u_core.u_seg_out_xfer.older !== 1'b1)
      fail($sformatf("before the reset the encoder shows committed slots %b, older %b; expected 10, older 1",
                     dut.u_core.u_seg_out_xfer.filled, dut.u_core.u_seg_out_xfer.older));

    $display("%0t io_rst_n low for %0d us", $realtime, reset_us);
    reset_started = 1'b1;
    @(posedge io_clk);
    #(11.3);
    io_rst_n = 1'b0;
    u_port_b.note_reset();
    u_port_d.restart();
    reset_on = 1'b1;
    #(reset_us * 1.0e3);
    reset_on = 1'b0;
    io_rst_n = 1'b1;
    $display("%0t io_rst_n released", $realtime);

    // segment 0 is cut, and its slot returns to the encoder (interface, io_rst_n during a port D transfer);
    // from segment 1 on nothing may be lost or reordered
    u_port_d.board.skip_allowed = 1'b0;
    u_port_d.board.next_segment = 1;
    u_port_d.discarding = 1'b0;
    u_port_d.hold_low = 1'b0;
    while (u_port_d.board.completed < 3 && !bench_failed)
      @(posedge io_clk);
    repeat (2000)
      @(posedge io_clk);

    order = "";
    foreach (d_order[i])
      order = {order, $sformatf(" %0d", d_order[i])};
    $display("  port D after the reset:%s", order);
    if (d_order.size() != 3 || d_order[0] != 1 || d_order[1] != 2 || d_order[2] != 3)
      fail($sformatf("port D sent segments%s after the reset, expected 1 2 3", order));
    if (u_port_d.board.skipped != 0 || u_port_d.board.open || u_port_d.board.remaining() != 0)
      fail($sformatf("port D lost segments or left one open: %s", u_port_d.board.summary()));
    if (u_port_c.position != u_port_c.size())
      fail($sformatf("port C took %0d of %0d words", u_port_c.position, u_port_c.size()));
    // the state was reached: both slots available with slot 1 the older at port D's first take
    if (!committed_in_reset)
      fail("state not reached: segment 2 was not committed while io_rst_n was low");
    if (!take_seen || take_avail !== 2'b11 || take_older !== 1'b1)
      fail($sformatf("state not reached: port D's first take after the reset began saw slots %b available, older %b, not 11 with slot 1 the older",
                     take_avail, take_older));
  endtask

  initial begin
    u_port_d.board.trace = $test$plusargs("segments");
    run();
    if (!bench_failed) begin
      $display("  %s", u_port_d.board.summary());
      $display("  both output slots committed with slot 1 the older; port D sent segment 1, then segment 2, then segment 3, nothing lost");
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
