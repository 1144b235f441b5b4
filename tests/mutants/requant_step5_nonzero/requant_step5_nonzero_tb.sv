module requant_step5_nonzero_tb #(
  parameter int LANES = 6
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
  int          segments = 0;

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
    .fill_qno_min(expect_rows[fill_segment < segments ? fill_segment : 0][15:12]),
    .fill_sta_out(expect_rows[fill_segment < segments ? fill_segment : 0][11:8]),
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

  // port D receiver with random stalls, each slot against its segment
  logic [7:0] slot_bytes [385];
  int slot_fill = 0;
  int slots_checked = 0;
  int commit_list [$];

  always @(posedge io_clk or negedge io_rst_n) begin
    if (!io_rst_n) begin
      pd_ready <= 1'b1;
      slot_fill <= 0;
    end else begin
      pd_ready <= ($urandom % 8) != 0;
      if (pd_valid && pd_ready) begin
        slot_bytes[slot_fill] = pd_data;
        if (slot_fill == 384) begin
          automatic int segment = slots_checked < commit_list.size() ? commit_list[slots_checked] : -1;
          automatic int wrong = 0;
          for (int k = 0; k < 385; k++) begin
            if (segment < 0 || slot_bytes[k] !== expect_bytes[segment * 385 + k]) begin
              if (wrong == 0) begin
                $display("FAIL port D segment %0d byte %0d: %02h, expected %02h", segment, k, slot_bytes[k],
                         segment < 0 ? 8'hxx : expect_bytes[segment * 385 + k]);
              end
              wrong++;
            end
          end
          if (wrong != 0) errors++;
          slots_checked++;
          slot_fill <= 0;
        end else begin
          slot_fill <= slot_fill + 1;
        end
      end
    end
  end

  // fill side: luma words through the expander's port, chroma words with each dc slot last through the converter's
  int luma_count = 0;
  int chroma_count = 0;
  logic fill_active = 1'b0;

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
      fill_segment <= 0;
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
        if (fill_segment < segments && !fill_seg_done) begin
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

  assign fill_encode_en = 1'b1;

  // every lane result at its own number, then the decision
  int refit_segment = 0;
  int lane_pass = 0;
  int started [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (lane_fit_valid[0]) begin
        for (int k = 0; k < LANES; k++) begin
          automatic int number = 15 - (lane_pass * LANES + k);
          if (number >= 0) begin
            if (!lane_fit_valid[k]) begin
              $display("FAIL segment %0d qno %0d: lane %0d gave no result", refit_segment, number, k);
              errors++;
            end else if (lane_fit[k] !== expect_rows[refit_segment][16 + number]) begin
              $display("FAIL segment %0d qno %0d: lane %0d fit %b, expected %b", refit_segment, number, k,
                       lane_fit[k], expect_rows[refit_segment][16 + number]);
              errors++;
            end
          end
        end
        lane_pass++;
      end
      if (decide_done) begin
        if (qno !== expect_rows[refit_segment][7:4] || fallback !== expect_rows[refit_segment][0]) begin
          $display("FAIL segment %0d decision: qno %0d fallback %0d, expected qno %0d fallback %0d", refit_segment,
                   qno, fallback, expect_rows[refit_segment][7:4], expect_rows[refit_segment][0]);
          errors++;
        end
        lane_pass = 0;
        started.push_back(refit_segment);
        refit_segment++;
      end
      if (prod_commit) begin
        commit_list.push_back(started.pop_front());
      end
    end
  end

  initial begin
    string folder;
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/mutants/requant_step5_nonzero";
    for (int s = 0; s < SEGMENTS; s++) expect_rows[s] = 'x;
    $readmemh({folder, "/refit_coef.hex"}, coef_words);
    $readmemh({folder, "/refit_expect.hex"}, expect_rows);
    $readmemh({folder, "/refit_bytes.hex"}, expect_bytes);
    while (segments < SEGMENTS && !$isunknown(expect_rows[segments])) segments++;
    if (segments == 0) $fatal(1, "no segments in %s", folder);
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    io_rst_n = 1'b1;
    wait (slots_checked == segments);
    repeat (10) @(posedge io_clk);
    if (refit_segment != segments) begin
      $display("FAIL %0d decisions for %0d segments", refit_segment, segments);
      errors++;
    end
    if (errors != 0) $fatal(1, "%0d checks failed", errors);
    $display("PASS requant_step5_nonzero_tb %0d segments, lane results and port D slots as the model gives", segments);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL timeout: %0d segments decided, %0d slots checked", refit_segment, slots_checked);
    $fatal(1, "timeout");
  end

endmodule
