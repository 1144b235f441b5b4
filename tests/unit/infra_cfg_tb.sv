`timescale 1ns/1ps
module infra_cfg_tb;

  logic       core_clk = 1'b0;
  logic       io_clk = 1'b0;
  logic       core_pad_n = 1'b0;
  logic       io_pad_n = 1'b0;
  logic       bist_hold = 1'b0;
  wire        core_rst_n;
  wire        io_rst_n;
  wire        core_datapath_rst_n;
  wire        io_datapath_rst_n;
  wire        io_held;
  wire        core_xrst;
  wire        io_xrst;
  wire        keep_rst_n;

  logic       cfg_open = 1'b0;
  logic       cfg_wr_en = 1'b0;
  logic [7:0] cfg_wr_addr = 8'd0;
  logic [7:0] cfg_wr_data = 8'd0;
  logic       cfg_release = 1'b0;
  logic       commit = 1'b0;
  logic       commit_slot = 1'b0;
  logic       slot_valid = 1'b0;
  logic       slot = 1'b0;
  wire        io_decode_enable;
  wire        io_encode_enable;
  wire  [3:0] io_qno_min;
  wire  [3:0] io_sta_out;
  wire        cfg_decode_en;
  wire        cfg_encode_en;
  wire  [3:0] cfg_qno_min;
  wire  [3:0] cfg_sta_out;

  int         errors = 0;
  int         checks = 0;
  int         window_takes = 0;
  bit         bad_release;

  typedef logic [7:0] pair_t [2];

  always #4.237 core_clk = !core_clk;
  always #10.0 io_clk = !io_clk;

  rst_ctrl u_rst_ctrl (
    .core_clk(core_clk),
    .io_clk(io_clk),
    .core_rst_in_n(core_pad_n),
    .io_rst_in_n(io_pad_n),
    .test_mode(1'b0),
    .bist_hold(bist_hold),
    .mux_io_enable(4'hf),
    .core_rst_n(core_rst_n),
    .io_rst_n(io_rst_n),
    .core_datapath_rst_n(core_datapath_rst_n),
    .io_datapath_rst_n(io_datapath_rst_n),
    .io_held(io_held),
    .core_xrst(core_xrst),
    .io_xrst(io_xrst)
  );

  rst_sync u_keep_rst_sync (
    .clk(core_clk),
    .rst_in_n(io_rst_n),
    .hold(1'b0),
    .test_mode(1'b0),
    .rst_out_n(keep_rst_n)
  );

  cfg_regs u_cfg_regs (
    .clk(io_clk),
    .rst_n(io_rst_n),
    .cfg_open(cfg_open),
    .cfg_wr_en(cfg_wr_en),
    .cfg_wr_addr(cfg_wr_addr),
    .cfg_wr_data(cfg_wr_data),
    .cfg_release(cfg_release),
    .decode_enable(io_decode_enable),
    .encode_enable(io_encode_enable),
    .qno_min(io_qno_min),
    .sta_out(io_sta_out)
  );

  cfg_sync u_cfg_sync (
    .io_clk(io_clk),
    .io_commit(commit),
    .io_commit_slot(commit_slot),
    .io_decode_enable(io_decode_enable),
    .io_encode_enable(io_encode_enable),
    .io_qno_min(io_qno_min),
    .io_sta_out(io_sta_out),
    .core_clk(core_clk),
    .core_rst_n(core_datapath_rst_n),
    .core_keep_rst_n(keep_rst_n),
    .core_xrst(core_xrst),
    .slot_valid(slot_valid),
    .slot(slot),
    .cfg_decode_en(cfg_decode_en),
    .cfg_encode_en(cfg_encode_en),
    .cfg_qno_min(cfg_qno_min),
    .cfg_sta_out(cfg_sta_out)
  );

  task automatic fail(input string what);
    errors++;
    $error("%s", what);
  endtask

  function automatic pair_t pair(input logic [7:0] address, input logic [7:0] value);
    pair_t result;
    result[0] = address;
    result[1] = value;
    return result;
  endfunction

  // pulses as the deframer sends them, one io_clk cycle a byte: the open after byte 3, a write after each
  // value byte and the release after byte 79. A cut_after below 80 stops the packet there, as the BIST
  // hold would.
  task automatic send_packet(input pair_t pairs[$], input int cut_after = 80);
    for (int index = 0; index < 80 && index < cut_after; index++) begin
      @(posedge io_clk);
      #1;
      cfg_open = index == 3;
      cfg_wr_en = 1'b0;
      cfg_release = index == 79 && !bad_release;
      if (index >= 5 && index[0] && (index - 5) / 2 < pairs.size()) begin
        cfg_wr_en = 1'b1;
        cfg_wr_addr = pairs[(index - 5) / 2][0];
        cfg_wr_data = pairs[(index - 5) / 2][1];
      end
    end
    @(posedge io_clk);
    #1;
    cfg_open = 1'b0;
    cfg_wr_en = 1'b0;
    cfg_release = 1'b0;
  endtask

  task automatic commit_slot_now(input logic which);
    @(posedge io_clk);
    #1;
    commit = 1'b1;
    commit_slot = which;
    @(posedge io_clk);
    #1;
    commit = 1'b0;
  endtask

  // the slot hand-over takes a slot only after its filled level has crossed and outside a crossing reset
  task automatic take(input logic which);
    repeat (4)
      @(posedge core_clk);
    while (core_xrst)
      @(posedge core_clk);
    #1;
    slot_valid = 1'b1;
    slot = which;
    repeat (2)
      @(posedge core_clk);
    #1;
  endtask

  task automatic release_slot();
    @(posedge core_clk);
    #1;
    slot_valid = 1'b0;
    @(posedge core_clk);
    #1;
  endtask

  task automatic expect_encode(input logic encode, input logic [3:0] qno, input logic [3:0] sta, input string when);
    checks++;
    if ({cfg_encode_en, cfg_qno_min, cfg_sta_out} !== {encode, qno, sta}) begin
      fail($sformatf("%s: core encode %b qno_min %0d sta_out %0d, expected %b %0d %0d", when, cfg_encode_en,
                     cfg_qno_min, cfg_sta_out, encode, qno, sta));
    end
  endtask

  task automatic expect_decode(input logic decode, input string when);
    checks++;
    if (cfg_decode_en !== decode) begin
      fail($sformatf("%s: decoder sees decode enable %b, expected %b", when, cfg_decode_en, decode));
    end
  endtask

  task automatic expect_registers(input logic [9:0] value, input string when);
    checks++;
    if ({io_sta_out, io_qno_min, io_encode_enable, io_decode_enable} !== value) begin
      fail($sformatf("%s: registers %h, expected %h", when,
                     {io_sta_out, io_qno_min, io_encode_enable, io_decode_enable}, value));
    end
  endtask

  task automatic power_up();
    core_pad_n = 1'b0;
    io_pad_n = 1'b0;
    #53;
    io_pad_n = 1'b1;
    #17;
    core_pad_n = 1'b1;
    wait (!core_xrst && !io_xrst);
    repeat (4)
      @(posedge io_clk);
  endtask

  // a packet, then the commit of a slot and its take
  task automatic apply(input logic which, input pair_t pairs[$]);
    send_packet(pairs);
    commit_slot_now(which);
    take(which);
  endtask

  initial begin
    bad_release = $test$plusargs("bad_release");
    power_up();

    // reset values
    expect_encode(1'b1, 4'd0, 4'd0, "after power-up");
    expect_registers(10'h003, "after power-up");
    commit_slot_now(1'b0);
    take(1'b0);
    expect_decode(1'b1, "first slot after power-up");
    expect_encode(1'b1, 4'd0, 4'd0, "first take after power-up");
    release_slot();

    // a packet changes nothing until its last byte, and then nothing in the core until a slot is taken
    fork
      send_packet('{pair(8'h00, 8'hfc), pair(8'h01, 8'h07), pair(8'h05, 8'h99), pair(8'h02, 8'h0b)});
      begin
        repeat (12)
          @(posedge io_clk);
        expect_registers(10'h003, "between the pairs of a packet");
        commit_slot_now(1'b1);
      end
    join
    expect_registers(10'h2dc, "after the packet's last byte");
    take(1'b1);
    expect_decode(1'b1, "slot committed inside a packet");
    expect_encode(1'b1, 4'd0, 4'd0, "slot committed inside a packet");
    release_slot();
    repeat (100)
      @(posedge io_clk);
    expect_encode(1'b1, 4'd0, 4'd0, "packet that no slot follows");

    // the whole packet at the take of the next slot committed, both halves together
    commit_slot_now(1'b0);
    repeat (20)
      @(posedge io_clk);
    expect_encode(1'b1, 4'd0, 4'd0, "slot committed, not yet taken");
    take(1'b0);
    expect_decode(1'b0, "slot committed after the packet");
    expect_encode(1'b0, 4'd7, 4'd11, "slot committed after the packet");

    // two packets close together: the second follows the commit of the first one's slot, before its take
    send_packet('{pair(8'h01, 8'h03), pair(8'h00, 8'h01)});
    commit_slot_now(1'b1);
    send_packet('{pair(8'h02, 8'h02), pair(8'h00, 8'h02)});
    release_slot();
    take(1'b1);
    expect_decode(1'b1, "first of two close packets");
    expect_encode(1'b0, 4'd3, 4'd11, "first of two close packets");
    release_slot();
    commit_slot_now(1'b0);
    take(1'b0);
    expect_decode(1'b0, "second of two close packets");
    expect_encode(1'b1, 4'd3, 4'd2, "second of two close packets");
    release_slot();

    // a full packet whose last pair is written on the release edge, and one register written twice
    begin
      pair_t pairs[$];
      for (int n = 0; n < 37; n++)
        pairs.push_back(pair(8'h01, 8'(n % 16)));
      pairs.push_back(pair(8'h02, 8'h0e));
      apply(1'b1, pairs);
    end
    expect_encode(1'b1, 4'd4, 4'd14, "packet of 38 pairs");
    release_slot();

    // a packet cut by the BIST hold is never released, and the hold keeps every setting
    send_packet('{pair(8'h01, 8'h09), pair(8'h02, 8'h05), pair(8'h00, 8'h00)}, 9);
    bist_hold = 1'b1;
    repeat (40)
      @(posedge core_clk);
    expect_encode(1'b1, 4'd4, 4'd14, "during the BIST hold");
    bist_hold = 1'b0;
    wait (!core_xrst && !io_xrst);
    expect_registers(10'h392, "after a packet cut by the BIST hold");
    apply(1'b0, '{pair(8'h02, 8'h06)});
    expect_decode(1'b0, "packet after a cut one");
    expect_encode(1'b1, 4'd4, 4'd6, "packet after a cut one");

    // a core reset alone keeps the settings, and the slot taken again carries the same copy
    core_pad_n = 1'b0;
    slot_valid = 1'b0;
    #30;
    expect_encode(1'b1, 4'd4, 4'd6, "in a core reset");
    core_pad_n = 1'b1;
    take(1'b0);
    expect_decode(1'b0, "slot taken again after a core reset");
    expect_encode(1'b1, 4'd4, 4'd6, "after a core reset");
    release_slot();

    // an io reset returns every setting to the reset values, also with a slot taken as it reaches core_clk
    for (int delay = 0; delay < 8; delay++) begin
      apply(1'b1, '{pair(8'h00, 8'h00), pair(8'h01, 8'h0a), pair(8'h02, 8'h0c)});
      release_slot();
      commit_slot_now(1'b0);
      repeat (4)
        @(posedge core_clk);
      #1.3;
      fork
        begin
          io_pad_n = 1'b0;
          #6;
          io_pad_n = 1'b1;
        end
        begin
          repeat (delay)
            @(posedge core_clk);
          #1;
          if (!core_xrst) begin
            slot_valid = 1'b1;
            slot = 1'b0;
            window_takes++;
          end
        end
      join
      wait (!core_xrst && !io_xrst);
      repeat (4)
        @(posedge io_clk);
      expect_registers(10'h003, $sformatf("after an io reset, take %0d core_clk cycles in", delay));
      expect_encode(1'b1, 4'd0, 4'd0, $sformatf("after an io reset, take %0d core_clk cycles in", delay));
      release_slot();
      commit_slot_now(1'b1);
      take(1'b1);
      expect_decode(1'b1, "first slot after an io reset");
      expect_encode(1'b1, 4'd0, 4'd0, "first slot after an io reset");
      release_slot();
    end

    // the sweep must reach takes inside the window as well as after it
    if (window_takes == 0 || window_takes == 8) fail($sformatf("%0d of 8 io resets met a take", window_takes));

    if (errors == 0) $display("PASS infra_cfg_tb (%0d checks, %0d io resets with a take)", checks, window_takes);
    else $display("FAIL infra_cfg_tb: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
