module decode_half_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic        io_clk;
  logic        core_clk;
  logic        io_rst_n;
  logic        core_rst_n;
  wire         crossing_rst_n;

  // the crossing state is cleared only while both domains are in reset
  assign crossing_rst_n = io_rst_n | core_rst_n;

  logic [7:0]  pa_data;
  logic        pa_valid;
  logic        pa_ready;
  logic [15:0] pb_data;
  logic        pb_par;
  logic        pb_valid;
  logic        pb_ready;

  logic        block_hold;
  logic        byte_valid;
  logic [7:0]  byte_data;
  logic [6:0]  byte_index;
  logic        seg_wr_en;
  logic [8:0]  seg_wr_addr;
  logic [15:0] seg_wr_data;
  logic        prod_ready;
  logic        prod_slot;
  logic        prod_commit;
  logic        cfg_open;
  logic        cfg_wr_en;
  logic [7:0]  cfg_wr_addr;
  logic [7:0]  cfg_wr_data;
  logic        cfg_release;
  logic        io_decode_enable;
  logic        io_encode_enable;
  logic [3:0]  io_qno_min;
  logic [3:0]  io_sta_out;
  logic        cfg_decode_en;
  logic        cfg_encode_en;
  logic [3:0]  cfg_qno_min;
  logic [3:0]  cfg_sta_out;
  logic        deframer_err;
  logic        cons_valid;
  logic        cons_slot;
  logic        cons_release;
  logic        seg_rd_en;
  logic [8:0]  seg_rd_addr;
  logic [15:0] seg_rdata;
  logic        fifo_wr_en;
  logic [15:0] fifo_wr_data;
  logic        fifo_wr_full;
  logic        fifo_rd_valid;
  logic [15:0] fifo_rd_data;
  logic        fifo_rd_en;
  logic        mem_wr_en;
  logic [7:0]  mem_wr_addr;
  logic [15:0] mem_wr_data;
  logic        mem_rd_en;
  logic [7:0]  mem_rd_addr;
  logic [15:0] mem_rd_data;
  logic        vld_err;

  logic [15:0] seg_memory [512];
  logic [15:0] fifo_memory [256];
  logic [15:0] seg_read_0;
  logic [15:0] fifo_read_0;
  logic [7:0]  bytes [65536];
  logic [16:0] expected [65536];
  int          byte_count;
  int          expected_count;
  int          sent;
  int          received;
  int          errors;
  int          io_cycle;
  int          core_cycle;
  int          gap;
  int          stall;
  int          seed;
  int          file;
  int          value;
  int          release_cycle;
  int          segment_cycles;
  int          segment_count;
  int          segment_max;
  string       case_path;
  string       expected_path;
  int          extra_words;
  int          quiet_cycles;
  int          reset_at;
  int          io_reset_at;
  int          deframer_errors;
  int          expected_deframer_errors;
  int          resets;
  bit          resync;
  int          aborts;
  int          header_index;

  port_a_rx u_port_a_rx (
    .clk(io_clk),
    .rst_n(io_rst_n),
    .pa_data(pa_data),
    .pa_valid(pa_valid),
    .pa_ready(pa_ready),
    .block_hold(block_hold),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_index(byte_index)
  );

  deframer u_deframer (
    .clk(io_clk),
    .rst_n(io_rst_n),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_index(byte_index),
    .block_hold(block_hold),
    .seg_wr_en(seg_wr_en),
    .seg_wr_addr(seg_wr_addr),
    .seg_wr_data(seg_wr_data),
    .prod_ready(prod_ready),
    .prod_slot(prod_slot),
    .prod_commit(prod_commit),
    .cfg_open(cfg_open),
    .cfg_wr_en(cfg_wr_en),
    .cfg_wr_addr(cfg_wr_addr),
    .cfg_wr_data(cfg_wr_data),
    .cfg_release(cfg_release),
    .err(deframer_err)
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

  // the decode enable rides with each slot from its commit
  cfg_sync u_cfg_sync (
    .io_clk(io_clk),
    .io_commit(prod_commit && prod_ready),
    .io_commit_slot(prod_slot),
    .io_decode_enable(io_decode_enable),
    .io_encode_enable(io_encode_enable),
    .io_qno_min(io_qno_min),
    .io_sta_out(io_sta_out),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_keep_rst_n(io_rst_n),
    .core_xrst(core_xrst),
    .slot_valid(cons_valid),
    .slot(cons_slot),
    .cfg_decode_en(cfg_decode_en),
    .cfg_encode_en(cfg_encode_en),
    .cfg_qno_min(cfg_qno_min),
    .cfg_sta_out(cfg_sta_out)
  );

  slot_xfer u_slot_xfer (
    .prod_clk(io_clk),
    .prod_rst_n(crossing_rst_n),
    .prod_ready(prod_ready),
    .prod_slot(prod_slot),
    .prod_commit(prod_commit),
    .cons_clk(core_clk),
    .cons_rst_n(core_rst_n),
    .cons_keep_rst_n(crossing_rst_n),
    .cons_hold(1'b0),
    .cons_valid(cons_valid),
    .cons_slot(cons_slot),
    .cons_commit(cons_release),
    .cons_release(cons_release)
  );

  vld u_vld (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cons_valid(cons_valid),
    .cons_slot(cons_slot),
    .cons_release(cons_release),
    .seg_rd_en(seg_rd_en),
    .seg_rd_addr(seg_rd_addr),
    .seg_rdata(seg_rdata),
    .fifo_wr_en(fifo_wr_en),
    .fifo_wr_data(fifo_wr_data),
    .fifo_wr_full(fifo_wr_full),
    .cfg_decode_en(cfg_decode_en),
    .test_mode(1'b0),
    .err(vld_err)
  );

  async_fifo u_fifo_b (
    .wr_clk(core_clk),
    .wr_rst_n(crossing_rst_n),
    .wr_logic_rst_n(core_rst_n),
    .wr_segment_end(cons_release),
    .wr_en(fifo_wr_en),
    .wr_data(fifo_wr_data),
    .wr_full(fifo_wr_full),
    .rd_clk(io_clk),
    .rd_rst_n(crossing_rst_n),
    .rd_logic_rst_n(io_rst_n),
    .rd_hold(1'b0),
    .rd_valid(fifo_rd_valid),
    .rd_data(fifo_rd_data),
    .rd_en(fifo_rd_en),
    .mem_wr_en(mem_wr_en),
    .mem_wr_addr(mem_wr_addr),
    .mem_wr_data(mem_wr_data),
    .mem_rd_en(mem_rd_en),
    .mem_rd_addr(mem_rd_addr),
    .mem_rd_data(mem_rd_data)
  );

  port_b_tx u_port_b_tx (
    .clk(io_clk),
    .rst_n(io_rst_n),
    .rd_valid(fifo_rd_valid),
    .rd_data(fifo_rd_data),
    .rd_en(fifo_rd_en),
    .pb_data(pb_data),
    .pb_par(pb_par),
    .pb_valid(pb_valid),
    .pb_ready(pb_ready)
  );

  // clocks
  initial begin
    io_clk = 1'b0;
    forever #10 io_clk = ~io_clk;
  end

  initial begin
    core_clk = 1'b0;
    #3.1;
    forever #4.237 core_clk = ~core_clk;
  end

  // input segment buffer, two-cycle read
  always_ff @(posedge io_clk) begin
    if (seg_wr_en) begin
      seg_memory[seg_wr_addr] <= seg_wr_data;
    end
  end

  always_ff @(posedge core_clk) begin
    seg_read_0 <= seg_rd_en ? seg_memory[seg_rd_addr] : 16'hxxxx;
    seg_rdata <= seg_read_0;
  end

  // fifo b memory, two-cycle read
  always_ff @(posedge core_clk) begin
    if (mem_wr_en) begin
      fifo_memory[mem_wr_addr] <= mem_wr_data;
    end
  end

  always_ff @(posedge io_clk) begin
    fifo_read_0 <= mem_rd_en ? fifo_memory[mem_rd_addr] : 16'hxxxx;
    mem_rd_data <= fifo_read_0;
  end

  // port a source
  always_ff @(posedge io_clk) begin
    io_cycle <= io_cycle + 1;
    if (io_rst_n) begin
      if (pa_valid && pa_ready) begin
        sent <= sent + 1;
      end
      if (!pa_valid || pa_ready) begin
        if ((sent + int'(pa_valid && pa_ready)) < byte_count && ($urandom(seed + io_cycle) % 100) >= gap) begin
          pa_valid <= 1'b1;
          pa_data <= bytes[sent + int'(pa_valid && pa_ready)];
        end else begin
          pa_valid <= 1'b0;
        end
      end
    end
  end

  // port b sink
  always_ff @(posedge io_clk) begin
    pb_ready <= ($urandom(seed * 7 + io_cycle) % 100) >= stall;
    // after an abort the stream must go on with a whole segment of the case,
    // and after a reset a segment that port A had only partly taken is missing whole
    if (pb_valid && pb_ready && (resync || (resets > 0 && pb_data[15:12] == 4'hB && received < expected_count && expected[received] !== {pb_par, pb_data}))) begin
      if (pb_data[15:12] == 4'hB) begin
        header_index = received;
        while (header_index < expected_count && expected[header_index] !== {pb_par, pb_data}) begin
          header_index++;
        end
        if (header_index == expected_count) begin
          errors <= errors + 1;
          $display("segment header %04x after the abort is not in the case after word %0d", pb_data, received);
        end
        received <= header_index + 1;
        resync <= 1'b0;
      end
    end else if (pb_valid && pb_ready) begin
      if (received > 0 && {pb_par, pb_data} === 17'h1C000) begin
        resync <= 1'b1;
        aborts <= aborts + 1;
      end else begin
        if (received >= expected_count) begin
          extra_words <= extra_words + 1;
          if (extra_words < 10) begin
            $display("extra word %05x", {pb_par, pb_data});
          end
        end else if ({pb_par, pb_data} !== expected[received]) begin
          errors <= errors + 1;
          if (errors < 10) begin
            $display("word %0d: got %05x expected %05x", received, {pb_par, pb_data}, expected[received]);
          end
        end
        received <= received + 1;
      end
    end
  end

  always_ff @(posedge io_clk) begin
    if (deframer_err) begin
      deframer_errors <= deframer_errors + 1;
    end
  end

  // vld cycles per segment
  always_ff @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (cons_release) begin
      if (release_cycle != 0) begin
        segment_cycles <= segment_cycles + core_cycle - release_cycle;
        segment_count <= segment_count + 1;
        if (core_cycle - release_cycle > segment_max) begin
          segment_max <= core_cycle - release_cycle;
        end
      end
      release_cycle <= core_cycle;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = "tests/cases/dense";
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 0;
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("core_reset_at=%d", reset_at)) begin
      reset_at = 0;
    end
    if (!$value$plusargs("io_reset_at=%d", io_reset_at)) begin
      io_reset_at = 0;
    end
    if (!$value$plusargs("deframer_errors=%d", expected_deframer_errors)) begin
      expected_deframer_errors = -1;
    end
    if (!$value$plusargs("expected=%s", expected_path)) begin
      expected_path = {case_path, "_pb_expected.hex"};
    end
    deframer_errors = 0;
    resets = 0;
    aborts = 0;
    resync = 1'b0;
    byte_count = 0;
    file = $fopen({case_path, "_pa.hex"}, "r");
    if (file == 0) begin
      $error("missing %s_pa.hex", case_path);
      $finish;
    end
    while ($fscanf(file, "%h", value) == 1) begin
      bytes[byte_count] = value[7:0];
      byte_count = byte_count + 1;
    end
    $fclose(file);
    expected_count = 0;
    file = $fopen(expected_path, "r");
    if (file == 0) begin
      $display("FAIL decode_half_tb: missing %s", expected_path);
      $finish;
    end
    while ($fscanf(file, "%h", value) == 1) begin
      expected[expected_count] = value[16:0];
      expected_count = expected_count + 1;
    end
    $fclose(file);
    if (expected_count == 0) begin
      $display("FAIL decode_half_tb: no port b words in %s", expected_path);
      $finish;
    end

    sent = 0;
    received = 0;
    extra_words = 0;
    errors = 0;
    io_cycle = 0;
    core_cycle = 0;
    release_cycle = 0;
    segment_cycles = 0;
    segment_count = 0;
    segment_max = 0;
    pa_valid = 1'b0;
    pa_data = 8'd0;
    pb_ready = 1'b0;
    io_rst_n = 1'b0;
    core_rst_n = 1'b0;
    #100;
    io_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // send every byte whatever the expectation holds, so words past its end are seen
    while ((received < expected_count || sent < byte_count) && io_cycle < 40 * byte_count + 20000) begin
      @(posedge io_clk);
      if (io_reset_at != 0 && io_cycle == io_reset_at) begin
        // io reset alone; the source starts over at its next DIF block
        @(negedge io_clk);
        io_rst_n = 1'b0;
        pa_valid = 1'b0;
        sent = ((sent + 79) / 80) * 80;
        repeat (3) @(negedge io_clk);
        io_rst_n = 1'b1;
        resets++;
      end
      if (reset_at != 0 && io_cycle == reset_at) begin
        // core reset alone; the crossings keep their state
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (5) @(negedge core_clk);
        core_rst_n = 1'b1;
        resets++;
      end
    end

    // drain until port b has been idle for longer than a segment takes through the vld
    quiet_cycles = 0;
    while (quiet_cycles < 5000 && io_cycle < 40 * byte_count + 30000) begin
      @(posedge io_clk);
      quiet_cycles = pb_valid ? 0 : quiet_cycles + 1;
    end

    if (segment_count > 0) begin
      $display("vld release to release: mean %0d max %0d core cycles over %0d segments", segment_cycles / segment_count, segment_max, segment_count);
    end
    // a reset may drop the segments that port A had not finished, never a part of one
    if (resets > 0 && received < expected_count && (resync || expected[received][15:12] == 4'hB)) begin
      $display("segments from word %0d on were dropped by the reset", received);
      received = expected_count;
    end
    if (extra_words != 0) begin
      $display("FAIL decode_half_tb: %0d port b words past the %0d of %s", extra_words, expected_count, expected_path);
    end else if (sent != byte_count) begin
      $error("port a took %0d of %0d bytes", sent, byte_count);
    end else if (received != expected_count) begin
      $error("%0d of %0d port b words", received, expected_count);
    end else if (errors != 0) begin
      $error("%0d mismatches", errors);
    end else if (expected_deframer_errors >= 0 && deframer_errors != expected_deframer_errors) begin
      $error("%0d deframer errors, expected %0d", deframer_errors, expected_deframer_errors);
    end else if (aborts != resets) begin
      $error("%0d aborts after %0d core resets", aborts, resets);
    end else begin
      $display("PASS %0d bytes, %0d words, %0d resets", byte_count, received, resets);
    end
    $finish;
  end

endmodule
