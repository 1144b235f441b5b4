`timescale 1ns / 1ps

module encfront_front_tb;

  localparam int MAX_WORDS = 20000;
  localparam int MAX_COEF = 16384;

  logic core_clk = 1'b0;
  logic io_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic io_rst_n = 1'b0;

  always #4.237 core_clk = ~core_clk;
  always #10.0 io_clk = ~io_clk;

  // case files
  string       pc_file;
  string       coef_file;
  string       events_file;
  int          gap_percent;
  int          stall_percent;
  int          core_reset_at;
  logic [17:0] pc_words [MAX_WORDS];
  logic [63:0] coef_words [MAX_COEF];
  logic [31:0] events [4];
  int          word_count;
  int          segment_count;
  int          coef_count;

  // port C source
  logic [15:0] pc_data = 16'd0;
  logic        pc_par = 1'b0;
  logic        pc_valid = 1'b0;
  logic        pc_ready;
  int          sent = 0;

  always @(posedge io_clk) begin
    if (pc_valid && pc_ready) begin
      sent = sent + 1;
    end
    if (pc_valid && !pc_ready) begin
      pc_valid <= 1'b1;
    end else if (sent < word_count && $urandom_range(99) >= gap_percent) begin
      pc_valid <= 1'b1;
      pc_data <= pc_words[sent][15:0];
      pc_par <= pc_words[sent][16];
    end else begin
      pc_valid <= 1'b0;
    end
  end

  // FIFO C stand-in, first-word fall-through
  logic        fifo_wr_en;
  logic [15:0] fifo_wr_data;
  logic        fifo_wr_full;
  logic        fifo_rd_valid;
  logic [15:0] fifo_rd_data;
  logic        fifo_rd_en;
  logic        parity_err;
  logic [15:0] fifo_mem [256];
  int          fifo_write = 0;
  int          fifo_read = 0;

  assign fifo_wr_full = (fifo_write - fifo_read) >= 256;
  assign fifo_rd_valid = fifo_write != fifo_read;
  assign fifo_rd_data = fifo_mem[fifo_read % 256];

  always @(posedge io_clk) begin
    if (fifo_wr_en) begin
      fifo_mem[fifo_write % 256] <= fifo_wr_data;
      fifo_write <= fifo_write + 1;
    end
  end

  always @(posedge core_clk) begin
    if (fifo_rd_en) begin
      fifo_read <= fifo_read + 1;
    end
  end

  port_c_rx u_port_c_rx (
    .clk(io_clk),
    .rst_n(io_rst_n),
    .core_reset(1'b0),
    .pc_data(pc_data),
    .pc_par(pc_par),
    .pc_valid(pc_valid),
    .pc_ready(pc_ready),
    .wr_en(fifo_wr_en),
    .wr_data(fifo_wr_data),
    .wr_full(fifo_wr_full),
    .wr_room((fifo_write - fifo_read) <= 252),
    .parity_err(parity_err)
  );

  // expander and converter
  logic        expand_req;
  logic        expand_grant;
  logic [8:0]  expand_addr;
  logic [63:0] expand_data;
  logic        convert_req;
  logic        convert_grant;
  logic [8:0]  convert_addr;
  logic [63:0] convert_data;
  logic        convert_rd;
  logic [63:0] convert_rdata;
  logic        chroma_wr_en;
  logic [7:0]  chroma_wr_addr;
  logic [31:0] chroma_wr_data;
  logic        chroma_b_en;
  logic        chroma_b_wen;
  logic [7:0]  chroma_b_addr;
  logic [31:0] chroma_b_wdata;
  logic [31:0] chroma_b_bm;
  logic [31:0] chroma_rdata;
  logic        chroma_a_rd_en;
  logic [7:0]  chroma_a_rd_addr;
  logic [31:0] chroma_a_rdata;
  logic [31:0] chroma_a_read;
  logic        pair_valid;
  logic        pair_slot;
  logic        pair_half;
  logic        pair_edge;
  logic [2:0]  pair_mb;
  logic [3:0]  pair_modes;
  logic [7:0]  pair_classes;
  logic        pair_release;
  logic        chroma_done;
  logic        fill_seg_start;
  logic        fill_seg_done;
  logic        malformed;

  rl_expand u_rl_expand (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rd_valid(fifo_rd_valid),
    .rd_data(fifo_rd_data),
    .rd_en(fifo_rd_en),
    .fill_wr_req(expand_req),
    .fill_wr_grant(expand_grant),
    .fill_wr_addr(expand_addr),
    .fill_wr_data(expand_data),
    .chroma_wr_en(chroma_wr_en),
    .chroma_wr_addr(chroma_wr_addr),
    .chroma_wr_data(chroma_wr_data),
    .pair_valid(pair_valid),
    .pair_slot(pair_slot),
    .pair_half(pair_half),
    .pair_edge(pair_edge),
    .pair_mb(pair_mb),
    .pair_modes(pair_modes),
    .pair_classes(pair_classes),
    .pair_release(pair_release),
    .chroma_done(chroma_done),
    .fill_seg_start(fill_seg_start),
    .fill_seg_done(fill_seg_done),
    .err(malformed)
  );

  chroma_conv u_chroma_conv (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(1'b0),
    .pair_valid(pair_valid),
    .pair_slot(pair_slot),
    .pair_half(pair_half),
    .pair_edge(pair_edge),
    .pair_mb(pair_mb),
    .pair_modes(pair_modes),
    .pair_classes(pair_classes),
    .pair_release(pair_release),
    .chroma_en(chroma_b_en),
    .chroma_wen(chroma_b_wen),
    .chroma_addr(chroma_b_addr),
    .chroma_wdata(chroma_b_wdata),
    .chroma_bm(chroma_b_bm),
    .chroma_rdata(chroma_rdata),
    .chroma_a_rd_en(chroma_a_rd_en),
    .chroma_a_rd_addr(chroma_a_rd_addr),
    .chroma_a_busy(chroma_wr_en),
    .chroma_a_rdata(chroma_a_rdata),
    .fill_wr_req(convert_req),
    .fill_rd(convert_rd),
    .fill_wr_grant(convert_grant),
    .fill_wr_addr(convert_addr),
    .fill_wr_data(convert_data),
    .fill_rdata(convert_rdata),
    .chroma_done(chroma_done)
  );

  // chroma pair buffer stand-in: port A written by the expander and read by the converter when the expander
  // leaves it free, port B read and written by the converter with a lane mask; read data two cycles after the
  // request
  logic [31:0] chroma_mem [256];
  logic [31:0] chroma_read;

  always @(posedge core_clk) begin
    if (chroma_b_en && chroma_wr_en && chroma_wr_addr == chroma_b_addr) begin
      $error("chroma buffer word %0d accessed on both ports in one cycle", chroma_b_addr);
    end
    if (chroma_b_en && !chroma_b_wen) begin
      chroma_read <= chroma_mem[chroma_b_addr];
    end
    chroma_rdata <= chroma_read;
    if (chroma_b_en && chroma_b_wen) begin
      chroma_mem[chroma_b_addr] <= (chroma_mem[chroma_b_addr] & ~chroma_b_bm) | (chroma_b_wdata & chroma_b_bm);
    end
    if (chroma_wr_en) begin
      chroma_mem[chroma_wr_addr] <= chroma_wr_data;
    end else if (chroma_a_rd_en) begin
      chroma_a_read <= chroma_mem[chroma_a_rd_addr];
    end
    chroma_a_rdata <= chroma_a_read;
    if (chroma_a_rd_en && chroma_b_en && chroma_b_wen && chroma_a_rd_addr == chroma_b_addr) begin
      $error("chroma buffer word %0d read on port A while port B writes it", chroma_b_addr);
    end
  end

  // coefficient store stand-in: fill bank, the converter first, grants withheld at random
  logic [63:0] bank [512];
  logic [15:0] written [32];
  logic        fill_open = 1'b0;
  logic        hold = 1'b0;
  logic [63:0] store_read;

  assign expand_grant = fill_open & ~hold & expand_req & ~convert_req;
  assign convert_grant = fill_open & ~hold & convert_req;

  int checked = 0;
  int mismatches = 0;
  int malformed_count = 0;
  int parity_count = 0;
  int done_cycle [$];
  int cycle = 0;
  logic resync = 1'b0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    hold <= $urandom_range(99) < stall_percent;
    if (malformed) begin
      malformed_count <= malformed_count + 1;
    end
    if (expand_grant) begin
      bank[expand_addr] <= expand_data;
      written[expand_addr[8:4]][expand_addr[3:0]] <= 1'b1;
    end
    if (convert_grant && !convert_rd) begin
      if (convert_addr < 9'd480 && convert_addr[3:0] == 4'd0 && written[convert_addr[8:4]][15:1] != 15'h7fff) begin
        $error("DC slot of block %0d written before its other words", convert_addr[8:4]);
      end
      bank[convert_addr] <= convert_data;
      written[convert_addr[8:4]][convert_addr[3:0]] <= 1'b1;
    end
    if (convert_grant && convert_rd && convert_addr < 9'd480) begin
      $error("converter read of word %0d outside its scratch words", convert_addr);
    end
    store_read <= bank[convert_addr];
    convert_rdata <= store_read;
    if (fill_seg_start) begin
      if (fill_open) begin
        $display("segment restarted at cycle %0d", cycle);
      end
      fill_open <= 1'b1;
      for (int b = 0; b < 32; b++) begin
        written[b] <= 16'd0;
      end
    end
    if (fill_seg_done) begin
      fill_open <= 1'b0;
      done_cycle.push_back(cycle);
    end
  end

  // no control output is unknown once the resets are released
  always @(negedge core_clk) begin
    if (core_rst_n && $isunknown({fifo_rd_en, expand_req, convert_req, chroma_wr_en, chroma_b_en, pair_valid, pair_release, chroma_done, fill_seg_start, fill_seg_done, malformed})) begin
      $error("unknown control output of the expander or the converter");
    end
  end

  always @(negedge io_clk) begin
    if (io_rst_n && $isunknown({pc_ready, fifo_wr_en, parity_err})) begin
      $error("unknown control output of the port C receiver");
    end
  end

  always @(posedge io_clk) begin
    if (parity_err) begin
      parity_count <= parity_count + 1;
    end
  end

  // compare each completed segment with the model; after a core reset the next match is searched
  always @(negedge core_clk) begin
    if (fill_seg_done) begin
      int bad;
      bad = 0;
      for (int w = 0; w < 480; w++) begin
        if (written[w / 16][w % 16] !== 1'b1) begin
          bad++;
        end
      end
      if (bad != 0) begin
        $error("segment %0d: %0d words never written", checked, bad);
      end
      if (checked >= segment_count) begin
        $display("FAIL encfront_front_tb: segment %0d completed, the model completes %0d", checked, segment_count);
        mismatches++;
      end
      while (checked < segment_count) begin
        bad = 0;
        for (int w = 0; w < 480; w++) begin
          if (bank[w] !== coef_words[480 * checked + w]) begin
            if (bad < 4 && !resync) begin
              $display("segment %0d word %0d (block %0d): got %016h, model %016h", checked, w, w / 16, bank[w], coef_words[480 * checked + w]);
            end
            bad++;
          end
        end
        if (bad == 0 || !resync || checked + 1 >= segment_count) begin
          break;
        end
        checked++;
      end
      if (bad != 0 && checked < segment_count) begin
        mismatches++;
        $error("segment %0d: %0d words differ from the model", checked, bad);
      end
      resync = 1'b0;
      checked++;
    end
  end

  initial begin
    if (!$value$plusargs("pc=%s", pc_file)) begin
      $fatal(1, "no +pc=FILE");
    end
    if (!$value$plusargs("coef=%s", coef_file)) begin
      $fatal(1, "no +coef=FILE");
    end
    if (!$value$plusargs("events=%s", events_file)) begin
      $fatal(1, "no +events=FILE");
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 10;
    end
    if (!$value$plusargs("core_reset_at=%d", core_reset_at)) begin
      core_reset_at = 0;
    end
    // bit 17 marks the lines past the end of the file
    for (int i = 0; i < MAX_WORDS; i++) begin
      pc_words[i] = 18'h20000;
    end
    $readmemh(pc_file, pc_words);
    $readmemh(coef_file, coef_words);
    $readmemh(events_file, events);
    word_count = 0;
    while (word_count < MAX_WORDS && !pc_words[word_count][17]) begin
      word_count++;
    end
    segment_count = events[0];
    if (word_count == 0) begin
      $fatal(1, "no words in %s", pc_file);
    end

    // the model's counts and segments must be there in full
    coef_count = 0;
    while (coef_count < MAX_COEF && !$isunknown(coef_words[coef_count])) begin
      coef_count++;
    end
    if ($isunknown({events[0], events[1], events[2], events[3]})) begin
      $display("FAIL encfront_front_tb: %s does not hold the four event counts", events_file);
      $finish;
    end
    if (coef_count != 480 * segment_count) begin
      $display("FAIL encfront_front_tb: %s holds %0d words, %0d segments need %0d", coef_file, coef_count,
               segment_count, 480 * segment_count);
      $finish;
    end

    repeat (3) @(posedge io_clk);
    io_rst_n <= 1'b1;
    @(posedge core_clk);
    core_rst_n <= 1'b1;

    if (core_reset_at > 0) begin
      wait (sent >= core_reset_at);
      @(posedge core_clk);
      core_rst_n <= 1'b0;
      fill_open <= 1'b0;
      repeat (5) @(posedge core_clk);
      core_rst_n <= 1'b1;
      resync = 1'b1;
    end

    fork
      begin
        wait (sent >= word_count && fifo_read == fifo_write);
        repeat (3000) @(posedge core_clk);
      end
      begin
        repeat (400 * word_count + 20000) @(posedge core_clk);
        $error("timeout: %0d of %0d words sent, %0d segments checked", sent, word_count, checked);
      end
    join_any

    if (core_reset_at == 0 && checked != segment_count) begin
      $error("%0d segments completed, the model completes %0d", checked, segment_count);
    end
    if (core_reset_at == 0 && malformed_count != events[1]) begin
      $error("%0d malformed pulses, the model counts %0d", malformed_count, events[1]);
    end
    if (parity_count != events[2]) begin
      $error("%0d parity errors, the model counts %0d", parity_count, events[2]);
    end
    if (done_cycle.size() > 5) begin
      $display("FIGURE core_cycles_per_segment %0d", (done_cycle[done_cycle.size() - 1] - done_cycle[1]) / (done_cycle.size() - 2));
    end
    $display("%0d words, %0d segments completed, %0d of the model passed, %0d differ, %0d malformed, %0d parity", word_count, done_cycle.size(), checked, mismatches, malformed_count, parity_count);
    if (core_reset_at == 0 && checked == segment_count && mismatches == 0) begin
      $display("PASS encfront_front_tb: %0d segments equal to the model", checked);
    end
    $finish;
  end

endmodule
