module refit_path_tb #(
  parameter int LANES = 8
);

  localparam int SEGMENTS = 12;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic io_clk = 1'b0;
  logic io_rst_n = 1'b0;
  always #4.237 clk = !clk;

  always #10 io_clk = !io_clk;

  logic [63:0] coef_words [SEGMENTS * 480];
  logic [31:0] expect_rows [SEGMENTS];
  logic [7:0]  expect_bytes [SEGMENTS * 385];
  int          fill_segment = 0;
  int          skip_segment = -1;

  logic        expand_wr_req;
  logic        expand_wr_grant;
  logic [8:0]  expand_wr_addr;
  logic [63:0] expand_wr_data;
  logic        convert_wr_req;
  logic        convert_wr_grant;
  logic [8:0]  convert_wr_addr;
  logic [63:0] convert_wr_data;
  logic        fill_seg_start;
  logic        fill_encode_en;
  logic        refit_encode_en;
  logic        fill_seg_done;
  logic        refit_seg_valid;
  logic        refit_seg_done;
  logic        refit_rd_en;
  logic [8:0]  refit_rd_addr;
  logic [63:0] refit_rdata;
  logic        coef0_men;
  logic        coef0_wen;
  logic        coef0_ren;
  logic [8:0]  coef0_addr;
  logic [63:0] coef0_wdata;
  logic [63:0] coef0_rdata;
  logic        coef1_men;
  logic        coef1_wen;
  logic        coef1_ren;
  logic [8:0]  coef1_addr;
  logic [63:0] coef1_wdata;
  logic [63:0] coef1_rdata;

  logic [1:0]  word_pass;
  logic        lane_valid;
  logic        enc_valid;
  logic [3:0]  word_index;
  logic [2:0]  word_block;
  logic [2:0]  word_mb;
  logic        decide_start;
  logic        decide_done;
  logic        enc_start;
  logic [LANES-1:0] lane_fit_valid;
  logic [LANES-1:0] lane_fit;
  logic [3:0]  qno_min;
  logic [3:0]  qno;
  logic        fallback;
  logic        enc_idle;
  logic        enc_read;
  logic        enc_hold;
  logic [3:0]  sta_out;
  logic        out_en;
  logic        out_wen;
  logic [8:0]  out_addr;
  logic [15:0] out_wdata;
  logic [15:0] out_bm;
  logic [15:0] out_rdata;
  logic        prod_ready;
  logic        prod_slot;
  logic        prod_commit;
  logic        cons_valid;
  logic        cons_slot;
  logic        cons_release;
  logic        slot_rd_en;
  logic [8:0]  slot_rd_addr;
  logic [15:0] slot_rdata;
  logic [7:0]  pd_data;
  logic        pd_valid;
  logic        pd_sob;
  logic        pd_ready;

  coef_store u_store (
    .clk(clk),
    .rst_n(rst_n),
    .keep_rst_n(rst_n),
    .expand_wr_req(expand_wr_req),
    .expand_wr_grant(expand_wr_grant),
    .expand_wr_addr(expand_wr_addr),
    .expand_wr_data(expand_wr_data),
    .convert_wr_req(convert_wr_req),
    .convert_rd(1'b0),
    .convert_wr_grant(convert_wr_grant),
    .convert_wr_addr(convert_wr_addr),
    .convert_wr_data(convert_wr_data),
    .convert_rdata(),
    .fill_seg_start(fill_seg_start),
    .fill_seg_done(fill_seg_done),
    .fill_encode_en(fill_encode_en),
    .fill_qno_min(expect_rows[fill_segment < SEGMENTS ? fill_segment : 0][15:12]),
    .fill_sta_out(expect_rows[fill_segment < SEGMENTS ? fill_segment : 0][11:8]),
    .refit_seg_valid(refit_seg_valid),
    .refit_encode_en(refit_encode_en),
    .refit_qno_min(qno_min),
    .refit_sta_out(sta_out),
    .refit_seg_done(refit_seg_done),
    .refit_rd_en(refit_rd_en),
    .refit_rd_addr(refit_rd_addr),
    .refit_rdata(refit_rdata),
    .coef0_men(coef0_men),
    .coef0_wen(coef0_wen),
    .coef0_ren(coef0_ren),
    .coef0_addr(coef0_addr),
    .coef0_wdata(coef0_wdata),
    .coef0_rdata(coef0_rdata),
    .coef1_men(coef1_men),
    .coef1_wen(coef1_wen),
    .coef1_ren(coef1_ren),
    .coef1_addr(coef1_addr),
    .coef1_wdata(coef1_wdata),
    .coef1_rdata(coef1_rdata)
  );

  sram_1p_512x64 u_coef0 (
    .a_clk(clk), .a_men(coef0_men), .a_wen(coef0_wen), .a_ren(coef0_ren), .a_addr(coef0_addr),
    .a_wdata(coef0_wdata), .a_bm({64{1'b1}}), .a_rdata(coef0_rdata),
    .a_bist_en(1'b0), .a_bist_men(1'b0), .a_bist_wen(1'b0), .a_bist_ren(1'b0), .a_bist_addr(9'd0),
    .a_bist_wdata(64'd0), .a_bist_bm(64'd0)
  );

  sram_1p_512x64 u_coef1 (
    .a_clk(clk), .a_men(coef1_men), .a_wen(coef1_wen), .a_ren(coef1_ren), .a_addr(coef1_addr),
    .a_wdata(coef1_wdata), .a_bm({64{1'b1}}), .a_rdata(coef1_rdata),
    .a_bist_en(1'b0), .a_bist_men(1'b0), .a_bist_wen(1'b0), .a_bist_ren(1'b0), .a_bist_addr(9'd0),
    .a_bist_wdata(64'd0), .a_bist_bm(64'd0)
  );

  refit_ctrl #(.LANES(LANES)) u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .encode_enable(refit_encode_en),
    .refit_seg_valid(refit_seg_valid),
    .refit_seg_done(refit_seg_done),
    .refit_rd_en(refit_rd_en),
    .refit_rd_addr(refit_rd_addr),
    .word_pass(word_pass),
    .lane_valid(lane_valid),
    .enc_valid(enc_valid),
    .word_index(word_index),
    .word_block(word_block),
    .word_mb(word_mb),
    .decide_start(decide_start),
    .decide_done(decide_done),
    .enc_idle(enc_idle),
    .enc_start(enc_start),
    .enc_read(enc_read),
    .enc_hold(enc_hold)
  );

  logic [263:0] levels;

  requant_levels u_levels (
    .in_data(refit_rdata),
    .levels(levels)
  );

  trial_lanes #(.LANES(LANES)) u_lanes (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .pass(word_pass),
    .in_valid(lane_valid),
    .in_class(refit_rdata[10:9]),
    .in_levels(levels),
    .in_word(word_index),
    .in_block(word_block),
    .in_mb(word_mb),
    .fit_valid(lane_fit_valid),
    .fit(lane_fit)
  );

  qdecide #(.LANES(LANES)) u_decide (
    .clk(clk),
    .rst_n(rst_n),
    .lane_fit_valid(lane_fit_valid),
    .lane_fit(lane_fit),
    .qno_min(qno_min),
    .decide_start(decide_start),
    .decide_done(decide_done),
    .qno(qno),
    .fallback(fallback)
  );

  vlc_enc u_enc (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .sta_out(sta_out),
    .qno(qno),
    .fallback(fallback),
    .enc_idle(enc_idle),
    .enc_start(enc_start),
    .enc_read(enc_read),
    .enc_hold(enc_hold),
    .enc_valid(enc_valid),
    .in_dc_slot(refit_rdata[11:0]),
    .in_sign({refit_rdata[63], refit_rdata[47], refit_rdata[31], refit_rdata[15]}),
    .in_levels(levels),
    .in_word(word_index),
    .out_en(out_en),
    .out_wen(out_wen),
    .out_addr(out_addr),
    .out_wdata(out_wdata),
    .out_bm(out_bm),
    .out_rdata(out_rdata),
    .prod_ready(prod_ready),
    .prod_slot(prod_slot),
    .prod_commit(prod_commit)
  );

  sram_2p_512x16 u_seg_out (
    .a_clk(clk), .a_men(out_en), .a_wen(out_wen), .a_ren(out_en && !out_wen), .a_addr(out_addr),
    .a_wdata(out_wdata), .a_bm(out_bm), .a_rdata(out_rdata),
    .a_bist_en(1'b0), .a_bist_men(1'b0), .a_bist_wen(1'b0), .a_bist_ren(1'b0), .a_bist_addr(9'd0),
    .a_bist_wdata(16'd0), .a_bist_bm(16'd0),
    .b_clk(io_clk), .b_men(slot_rd_en), .b_wen(1'b0), .b_ren(slot_rd_en), .b_addr(slot_rd_addr),
    .b_wdata(16'd0), .b_bm(16'hffff), .b_rdata(slot_rdata),
    .b_bist_en(1'b0), .b_bist_men(1'b0), .b_bist_wen(1'b0), .b_bist_ren(1'b0), .b_bist_addr(9'd0),
    .b_bist_wdata(16'd0), .b_bist_bm(16'd0)
  );

  slot_xfer u_xfer (
    .prod_clk(clk),
    .prod_rst_n(rst_n),
    .prod_ready(prod_ready),
    .prod_slot(prod_slot),
    .prod_commit(prod_commit),
    .cons_clk(io_clk),
    .cons_rst_n(io_rst_n),
    .cons_keep_rst_n(io_rst_n),
    .cons_hold(1'b0),
    .cons_valid(cons_valid),
    .cons_slot(cons_slot),
    .cons_commit(cons_release),
    .cons_release(cons_release)
  );

  port_d_tx u_port_d (
    .clk(io_clk),
    .rst_n(io_rst_n),
    .cons_valid(cons_valid),
    .cons_slot(cons_slot),
    .cons_release(cons_release),
    .out_rd_en(slot_rd_en),
    .out_rd_addr(slot_rd_addr),
    .out_rdata(slot_rdata),
    .pd_data(pd_data),
    .pd_valid(pd_valid),
    .pd_sob(pd_sob),
    .pd_ready(pd_ready)
  );

  int errors = 0;

  // port D receiver with random stalls: whole slots are checked against the committed segments
  logic [7:0] slot_bytes [385];
  int slot_fill = 0;
  int slots_checked = 0;
  int byte_errors = 0;
  int commit_list [$];
  int commit_match = 0;
  logic io_reset_seen = 1'b0;
  bit resets_on = 1'b0;

  function automatic bit slot_is(int segment);
    for (int k = 0; k < 385; k++) begin
      if (slot_bytes[k] !== expect_bytes[segment * 385 + k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  always @(posedge io_clk or negedge io_rst_n) begin
    if (!io_rst_n) begin
      pd_ready <= 1'b1;
      slot_fill <= 0;
      io_reset_seen <= 1'b1;
    end else begin
      pd_ready <= ($urandom % 8) != 0;
      if (pd_valid && pd_ready) begin
        if (pd_sob !== (slot_fill % 77 == 0)) begin
          $error("port D byte %0d of a slot: sob %b", slot_fill, pd_sob);
          byte_errors++;
        end
        slot_bytes[slot_fill] = pd_data;
        if (slot_fill == 384) begin
          // a reset may drop a committed slot, and an io reset may send the cut slot again
          automatic int found = -1;
          for (int c = commit_match - (io_reset_seen ? 1 : 0); c < commit_list.size() && c <= commit_match + (resets_on ? 2 : 0); c++) begin
            if (found < 0 && c >= 0 && slot_is(commit_list[c])) found = c;
          end
          if (found < 0) begin
            $error("port D slot %0d matches no committed segment (next expected segment %0d)", slots_checked,
                   commit_match < commit_list.size() ? commit_list[commit_match] : -1);
            byte_errors++;
          end else begin
            commit_match = found + 1;
          end
          io_reset_seen <= 1'b0;
          slots_checked++;
          slot_fill <= 0;
        end else begin
          slot_fill <= slot_fill + 1;
        end
      end
    end
  end

  // fill side: luma words through the expander's port and chroma words, each block's dc slot last, through the
  // converter's port at the same time; after a core reset the fill restarts behind the last committed segment
  int luma_count = 0;
  int chroma_count = 0;
  logic fill_active = 1'b0;
  int restart_segment = 0;

  function automatic int luma_address(int n);
    return (n / 64) * 96 + n % 64;
  endfunction

  function automatic int chroma_address(int n);
    automatic int block = 6 * (n / 32) + 4 + (n % 32) / 16;
    automatic int word = n % 16;
    return 16 * block + (word == 15 ? 0 : word + 1);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_segment <= restart_segment;
      luma_count <= 0;
      chroma_count <= 0;
      fill_active <= 1'b0;
      expand_wr_req <= 1'b0;
      convert_wr_req <= 1'b0;
      fill_seg_start <= 1'b0;
      fill_seg_done <= 1'b0;
    end else begin
      fill_seg_start <= 1'b0;
      fill_seg_done <= 1'b0;
      if (!fill_active) begin
        if (fill_segment < SEGMENTS && !fill_seg_done) begin
          fill_seg_start <= 1'b1;
          fill_active <= 1'b1;
          luma_count <= 0;
          chroma_count <= 0;
          expand_wr_req <= 1'b1;
          expand_wr_addr <= 9'(luma_address(0));
          expand_wr_data <= coef_words[fill_segment * 480 + luma_address(0)];
          convert_wr_req <= 1'b1;
          convert_wr_addr <= 9'(chroma_address(0));
          convert_wr_data <= coef_words[fill_segment * 480 + chroma_address(0)];
        end
      end else begin
        if (expand_wr_req && expand_wr_grant) begin
          if (luma_count == 319) begin
            expand_wr_req <= 1'b0;
          end else begin
            expand_wr_addr <= 9'(luma_address(luma_count + 1));
            expand_wr_data <= coef_words[fill_segment * 480 + luma_address(luma_count + 1)];
          end
          luma_count <= luma_count + 1;
        end
        if (convert_wr_req && convert_wr_grant) begin
          if (chroma_count == 159) begin
            convert_wr_req <= 1'b0;
          end else begin
            convert_wr_addr <= 9'(chroma_address(chroma_count + 1));
            convert_wr_data <= coef_words[fill_segment * 480 + chroma_address(chroma_count + 1)];
          end
          chroma_count <= chroma_count + 1;
        end
        if (luma_count == 320 && chroma_count == 160) begin
          fill_seg_done <= 1'b1;
          fill_active <= 1'b0;
          fill_segment <= fill_segment + 1;
        end
      end
    end
  end

  // both ports ask together for most of a segment, so the grant must alternate and never serve both
  always @(posedge clk) begin
    if (expand_wr_grant && convert_wr_grant) begin
      $error("coefficient store granted both fill ports");
      errors++;
    end
  end

  // decision check, per segment of the refit side
  int decided = 0;
  longint first_start = 0;
  longint last_start = 0;
  longint longest = 0;
  longint cycle = 0;
  int encoded = 0;
  int refit_done = 0;
  int refit_segment;
  int started [64];
  int started_count = 0;
  int core_reset_at = 0;
  int io_reset_at = 0;
  int core_reset_read = 0;
  bit core_reset_read_done = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  assign refit_segment = restart_segment + refit_done;
  assign fill_encode_en = fill_segment != skip_segment;

  always @(posedge clk) begin
    if (rst_n) begin
      if (enc_start) begin
        if (started_count == 1) first_start = cycle;
        if (started_count > 1 && cycle - last_start > longest) longest = cycle - last_start;
        last_start = cycle;
        started[started_count] = refit_segment;
        started_count++;
      end
      if (decide_done) begin
        if (u_decide.fits !== expect_rows[refit_segment][31:16] || qno !== expect_rows[refit_segment][7:4] || fallback !== expect_rows[refit_segment][0]) begin
          $error("segment %0d: fits %h qno %0d fallback %0d, expected fits %h qno %0d fallback %0d", refit_segment,
                 u_decide.fits, qno, fallback, expect_rows[refit_segment][31:16], expect_rows[refit_segment][7:4], expect_rows[refit_segment][0]);
          errors++;
        end
        decided++;
      end
      if (refit_seg_done) begin
        refit_done++;
      end
      if (prod_commit) begin
        commit_list.push_back(started[encoded]);
        encoded++;
      end
    end
  end

  // a core reset loses what the refit side holds; the fill restarts behind the last committed segment
  task automatic core_reset();
    restart_segment = commit_list.size() != 0 ? commit_list[commit_list.size() - 1] + 1 : 0;
    $display("core reset with the encoder %s, refit restarts at segment %0d", u_enc.busy ? "busy" : "idle", restart_segment);
    refit_done = 0;
    started_count = 0;
    encoded = 0;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    string folder;
    string rows_file;
    string bytes_file;
    int rows_read;
    int bytes_read;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/refit_typical";
    if (!$value$plusargs("rows=%s", rows_file)) rows_file = {folder, "/refit_expect.hex"};
    if (!$value$plusargs("bytes=%s", bytes_file)) bytes_file = {folder, "/refit_bytes.hex"};
    resets_on = $value$plusargs("core_reset=%d", core_reset_at) | $value$plusargs("io_reset=%d", io_reset_at)
                | $value$plusargs("core_reset_read=%d", core_reset_read);
    void'($value$plusargs("skip_segment=%d", skip_segment));
    $readmemh({folder, "/refit_coef.hex"}, coef_words);
    $readmemh(rows_file, expect_rows);
    $readmemh(bytes_file, expect_bytes);

    // every segment needs its decision row and its port D bytes
    rows_read = 0;
    while (rows_read < SEGMENTS && !$isunknown(expect_rows[rows_read])) rows_read++;
    bytes_read = 0;
    while (bytes_read < SEGMENTS * 385 && !$isunknown(expect_bytes[bytes_read])) bytes_read++;
    if (rows_read != SEGMENTS) begin
      $display("FAIL refit_path_tb: %s holds %0d rows, %0d segments need %0d", rows_file, rows_read, SEGMENTS, SEGMENTS);
      $finish;
    end
    if (bytes_read != SEGMENTS * 385) begin
      $display("FAIL refit_path_tb: %s holds %0d port D bytes, %0d segments need %0d", bytes_file, bytes_read, SEGMENTS,
               SEGMENTS * 385);
      $finish;
    end
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    io_rst_n = 1'b1;
    fork
      begin
        if (core_reset_at != 0) begin
          repeat (core_reset_at) @(posedge clk);
          core_reset();
        end
      end
      begin
        // a core reset in the middle of a spill move, once the free-bit table has taken pass-1 and move writes
        if (core_reset_read != 0) begin
          automatic int reads = 0;
          while (reads < core_reset_read) begin
            @(posedge clk);
            if (rst_n && u_enc.read_go) reads++;
          end
          core_reset_read_done = 1'b1;
          core_reset();
        end
      end
      begin
        if (io_reset_at != 0) begin
          repeat (io_reset_at) @(posedge io_clk);
          io_rst_n = 1'b0;
          repeat (3) @(posedge io_clk);
          @(negedge io_clk);
          io_rst_n = 1'b1;
        end
      end
    join_none
    wait (commit_list.size() != 0 && commit_list[commit_list.size() - 1] == SEGMENTS - 1 && commit_match == commit_list.size());
    repeat (10) @(posedge io_clk);
    if (core_reset_read != 0 && !core_reset_read_done) begin
      $display("FAIL refit_path_tb: the encoder made fewer than %0d spill reads, so the core reset was not applied", core_reset_read);
      $finish;
    end
    if (!resets_on) begin
      $display("FIGURE refit_cycles_per_segment %0d", (last_start - first_start) / (SEGMENTS - 2));
      $display("FIGURE refit_cycles_longest_segment %0d", longest);
      if (slots_checked != SEGMENTS - (skip_segment >= 0 ? 1 : 0)) begin
        $error("%0d slots on port D, expected %0d", slots_checked, SEGMENTS - (skip_segment >= 0 ? 1 : 0));
        errors++;
      end
    end
    if (errors != 0 || byte_errors != 0) $fatal(1, "%0d decisions and %0d port D slots wrong", errors, byte_errors);
    $display("PASS refit_path_tb %0d segments, %0d slots on port D", SEGMENTS, slots_checked);
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "timeout: %0d committed, %0d slots checked, %0d matched, %0d decided", commit_list.size(), slots_checked, commit_match, decided);
  end

endmodule
