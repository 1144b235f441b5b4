module dvt_core #(
  parameter int LANES = 6
) (
  input  wire        core_clk,
  input  wire        io_clk,
  input  wire        jtag_tck,
  input  wire        core_rst_n,
  input  wire        io_rst_n,
  input  wire        jtag_trst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  // the scan inputs are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]  scan_out,

  input  wire [7:0]  pa_data,
  input  wire        pa_valid,
  output wire        pa_ready,

  output wire [15:0] pb_data,
  output wire        pb_par,
  output wire        pb_valid,
  input  wire        pb_ready,

  input  wire [15:0] pc_data,
  input  wire        pc_par,
  input  wire        pc_valid,
  output wire        pc_ready,

  output wire [7:0]  pd_data,
  output wire        pd_valid,
  output wire        pd_sob,
  input  wire        pd_ready,

  input  wire        jtag_tms,
  input  wire        jtag_tdi,
  output wire        jtag_tdo
);

  // resets
  wire core_rst_sync_n;
  wire io_rst_sync_n;
  wire core_xrst;
  wire io_xrst;
  wire core_datapath_rst_n;
  wire io_datapath_rst_n;
  wire core_crossing_rst_n;
  wire io_crossing_rst_n;
  wire io_held;
  wire [3:0] mux_io_enable;
  wire bist_busy;

  rst_ctrl u_rst_ctrl (
    .core_clk(core_clk),
    .io_clk(io_clk),
    .core_rst_in_n(core_rst_n),
    .io_rst_in_n(io_rst_n),
    .test_mode(test_mode),
    .bist_hold(bist_busy),
    .mux_io_enable(mux_io_enable),
    .core_rst_n(core_rst_sync_n),
    .io_rst_n(io_rst_sync_n),
    .core_datapath_rst_n(core_datapath_rst_n),
    .io_datapath_rst_n(io_datapath_rst_n),
    .core_crossing_rst_n(core_crossing_rst_n),
    .io_crossing_rst_n(io_crossing_rst_n),
    .io_held(io_held),
    .core_xrst(core_xrst),
    .io_xrst(io_xrst)
  );

  // memory clocks of the io-side ports, on core_clk during bist
  wire       bist_clock_select;
  wire [3:0] bist_clock_ready;
  wire       seg_in_a_clk;
  wire       seg_out_b_clk;
  wire       fifo_b_b_clk;
  wire       fifo_c_a_clk;

  clk_mux u_clk_mux_seg_in (
    .io_clk(io_clk),
    .io_rst_n(io_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .select_core(bist_clock_select),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(seg_in_a_clk),
    .core_selected(bist_clock_ready[0]),
    .io_held(io_held),
    .io_enable(mux_io_enable[0])
  );

  clk_mux u_clk_mux_seg_out (
    .io_clk(io_clk),
    .io_rst_n(io_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .select_core(bist_clock_select),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(seg_out_b_clk),
    .core_selected(bist_clock_ready[1]),
    .io_held(io_held),
    .io_enable(mux_io_enable[1])
  );

  clk_mux u_clk_mux_fifo_b (
    .io_clk(io_clk),
    .io_rst_n(io_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .select_core(bist_clock_select),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(fifo_b_b_clk),
    .core_selected(bist_clock_ready[2]),
    .io_held(io_held),
    .io_enable(mux_io_enable[2])
  );

  clk_mux u_clk_mux_fifo_c (
    .io_clk(io_clk),
    .io_rst_n(io_rst_sync_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .select_core(bist_clock_select),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_out(fifo_c_a_clk),
    .core_selected(bist_clock_ready[3]),
    .io_held(io_held),
    .io_enable(mux_io_enable[3])
  );

  // memory ports
  wire        seg_wr_en;
  wire [8:0]  seg_wr_addr;
  wire [15:0] seg_wr_data;
  wire        seg_rd_en;
  wire [8:0]  seg_rd_addr;
  wire [15:0] seg_in_a_rdata;
  wire [15:0] seg_in_b_rdata;

  wire        out_en;
  wire        out_wen;
  wire [8:0]  out_addr;
  wire [15:0] out_wdata;
  wire [15:0] out_bm;
  wire        slot_rd_en;
  wire [8:0]  slot_rd_addr;
  wire [15:0] seg_out_a_rdata;
  wire [15:0] seg_out_b_rdata;

  wire        fifo_b_mem_wr_en;
  wire [7:0]  fifo_b_mem_wr_addr;
  wire [15:0] fifo_b_mem_wr_data;
  wire        fifo_b_mem_rd_en;
  wire [7:0]  fifo_b_mem_rd_addr;
  wire [15:0] fifo_b_a_rdata;
  wire [15:0] fifo_b_b_rdata;

  wire        fifo_c_mem_wr_en;
  wire [7:0]  fifo_c_mem_wr_addr;
  wire [15:0] fifo_c_mem_wr_data;
  wire        fifo_c_mem_rd_en;
  wire [7:0]  fifo_c_mem_rd_addr;
  wire [15:0] fifo_c_a_rdata;
  wire [15:0] fifo_c_b_rdata;

  wire        chroma_wr_en;
  wire [7:0]  chroma_wr_addr;
  wire [31:0] chroma_wr_data;
  wire        chroma_a_rd_en;
  wire [7:0]  chroma_a_rd_addr;
  wire        chroma_a_en;
  wire        chroma_a_ren;
  wire [7:0]  chroma_a_addr;
  wire        chroma_b_en;
  wire        chroma_b_wen;
  wire [7:0]  chroma_b_addr;
  wire [31:0] chroma_b_wdata;
  wire [31:0] chroma_b_bm;
  wire        chroma_b_ren;
  wire [31:0] chroma_a_rdata;
  wire [31:0] chroma_b_rdata;

  wire        coef0_men;
  wire        coef0_wen;
  wire        coef0_ren;
  wire [8:0]  coef0_addr;
  wire [63:0] coef0_wdata;
  wire        coef1_men;
  wire        coef1_wen;
  wire        coef1_ren;
  wire [8:0]  coef1_addr;
  wire [63:0] coef1_wdata;
  wire [63:0] coef0_rdata;
  wire [63:0] coef1_rdata;

  // bist pins, shared by every port
  wire       bist_en;
  wire [8:0] bist_addr;
  wire       bist_data;
  wire       bist_wen;
  wire       bist_ren;
  wire       bist_men_a_deep;
  wire       bist_men_a_short;
  wire       bist_men_b_deep;
  wire       bist_men_b_short;
  wire       bist_mask_lane0;
  wire       bist_mask_lane1;

  // memories
  sram_2p_512x16 u_seg_in (
    .a_clk(seg_in_a_clk),
    .a_men(seg_wr_en),
    .a_wen(seg_wr_en),
    .a_ren(1'b0),
    .a_addr(seg_wr_addr),
    .a_wdata(seg_wr_data),
    .a_bm({16{1'b1}}),
    .a_rdata(seg_in_a_rdata),
    .a_bist_en(bist_en),
    .a_bist_men(bist_men_a_deep),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_wdata({16{bist_data}}),
    .a_bist_bm({16{1'b1}}),
    .b_clk(core_clk),
    .b_men(seg_rd_en),
    .b_wen(1'b0),
    .b_ren(seg_rd_en),
    .b_addr(seg_rd_addr),
    .b_wdata(16'd0),
    .b_bm({16{1'b1}}),
    .b_rdata(seg_in_b_rdata),
    .b_bist_en(bist_en),
    .b_bist_men(bist_men_b_deep),
    .b_bist_wen(bist_wen),
    .b_bist_ren(bist_ren),
    .b_bist_addr(bist_addr),
    .b_bist_wdata({16{bist_data}}),
    .b_bist_bm({16{1'b1}})
  );

  sram_2p_512x16 u_seg_out (
    .a_clk(core_clk),
    .a_men(out_en),
    .a_wen(out_wen),
    .a_ren(out_en && !out_wen),
    .a_addr(out_addr),
    .a_wdata(out_wdata),
    .a_bm(out_bm),
    .a_rdata(seg_out_a_rdata),
    .a_bist_en(bist_en),
    .a_bist_men(bist_men_a_deep),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_wdata({16{bist_data}}),
    .a_bist_bm({8{bist_mask_lane1, bist_mask_lane0}}),
    .b_clk(seg_out_b_clk),
    .b_men(slot_rd_en),
    .b_wen(1'b0),
    .b_ren(slot_rd_en),
    .b_addr(slot_rd_addr),
    .b_wdata(16'd0),
    .b_bm({16{1'b1}}),
    .b_rdata(seg_out_b_rdata),
    .b_bist_en(bist_en),
    .b_bist_men(bist_men_b_deep),
    .b_bist_wen(bist_wen),
    .b_bist_ren(bist_ren),
    .b_bist_addr(bist_addr),
    .b_bist_wdata({16{bist_data}}),
    .b_bist_bm({16{1'b1}})
  );

  sram_2p_256x16 u_fifo_b (
    .a_clk(core_clk),
    .a_men(fifo_b_mem_wr_en),
    .a_wen(fifo_b_mem_wr_en),
    .a_ren(1'b0),
    .a_addr(fifo_b_mem_wr_addr),
    .a_wdata(fifo_b_mem_wr_data),
    .a_bm({16{1'b1}}),
    .a_rdata(fifo_b_a_rdata),
    .a_bist_en(bist_en),
    .a_bist_men(bist_men_a_short),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr[7:0]),
    .a_bist_wdata({16{bist_data}}),
    .a_bist_bm({16{1'b1}}),
    .b_clk(fifo_b_b_clk),
    .b_men(fifo_b_mem_rd_en),
    .b_wen(1'b0),
    .b_ren(fifo_b_mem_rd_en),
    .b_addr(fifo_b_mem_rd_addr),
    .b_wdata(16'd0),
    .b_bm({16{1'b1}}),
    .b_rdata(fifo_b_b_rdata),
    .b_bist_en(bist_en),
    .b_bist_men(bist_men_b_short),
    .b_bist_wen(bist_wen),
    .b_bist_ren(bist_ren),
    .b_bist_addr(bist_addr[7:0]),
    .b_bist_wdata({16{bist_data}}),
    .b_bist_bm({16{1'b1}})
  );

  sram_2p_256x16 u_fifo_c (
    .a_clk(fifo_c_a_clk),
    .a_men(fifo_c_mem_wr_en),
    .a_wen(fifo_c_mem_wr_en),
    .a_ren(1'b0),
    .a_addr(fifo_c_mem_wr_addr),
    .a_wdata(fifo_c_mem_wr_data),
    .a_bm({16{1'b1}}),
    .a_rdata(fifo_c_a_rdata),
    .a_bist_en(bist_en),
    .a_bist_men(bist_men_a_short),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr[7:0]),
    .a_bist_wdata({16{bist_data}}),
    .a_bist_bm({16{1'b1}}),
    .b_clk(core_clk),
    .b_men(fifo_c_mem_rd_en),
    .b_wen(1'b0),
    .b_ren(fifo_c_mem_rd_en),
    .b_addr(fifo_c_mem_rd_addr),
    .b_wdata(16'd0),
    .b_bm({16{1'b1}}),
    .b_rdata(fifo_c_b_rdata),
    .b_bist_en(bist_en),
    .b_bist_men(bist_men_b_short),
    .b_bist_wen(bist_wen),
    .b_bist_ren(bist_ren),
    .b_bist_addr(bist_addr[7:0]),
    .b_bist_wdata({16{bist_data}}),
    .b_bist_bm({16{1'b1}})
  );

  // port A: the expander's write wins, and the converter reads its own slot in the other cycles
  assign chroma_a_en = chroma_wr_en | chroma_a_rd_en;
  assign chroma_a_ren = chroma_a_rd_en & ~chroma_wr_en;
  assign chroma_a_addr = chroma_wr_en ? chroma_wr_addr : chroma_a_rd_addr;
  assign chroma_b_ren = chroma_b_en & ~chroma_b_wen;

  sram_2p_256x32 u_chroma (
    .a_clk(core_clk),
    .a_men(chroma_a_en),
    .a_wen(chroma_wr_en),
    .a_ren(chroma_a_ren),
    .a_addr(chroma_a_addr),
    .a_wdata(chroma_wr_data),
    .a_bm({32{1'b1}}),
    .a_rdata(chroma_a_rdata),
    .a_bist_en(bist_en),
    .a_bist_men(bist_men_a_short),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr[7:0]),
    .a_bist_wdata({32{bist_data}}),
    .a_bist_bm({32{1'b1}}),
    .b_clk(core_clk),
    .b_men(chroma_b_en),
    .b_wen(chroma_b_wen),
    .b_ren(chroma_b_ren),
    .b_addr(chroma_b_addr),
    .b_wdata(chroma_b_wdata),
    .b_bm(chroma_b_bm),
    .b_rdata(chroma_b_rdata),
    .b_bist_en(bist_en),
    .b_bist_men(bist_men_b_short),
    .b_bist_wen(bist_wen),
    .b_bist_ren(bist_ren),
    .b_bist_addr(bist_addr[7:0]),
    .b_bist_wdata({32{bist_data}}),
    .b_bist_bm({{16{bist_mask_lane1}}, {16{bist_mask_lane0}}})
  );

  sram_1p_512x64 u_coef0 (
    .a_clk(core_clk),
    .a_men(coef0_men),
    .a_wen(coef0_wen),
    .a_ren(coef0_ren),
    .a_addr(coef0_addr),
    .a_wdata(coef0_wdata),
    .a_bm({64{1'b1}}),
    .a_rdata(coef0_rdata),
    .a_bist_en(bist_en),
    .a_bist_men(bist_men_a_deep),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_wdata({64{bist_data}}),
    .a_bist_bm({64{1'b1}})
  );

  sram_1p_512x64 u_coef1 (
    .a_clk(core_clk),
    .a_men(coef1_men),
    .a_wen(coef1_wen),
    .a_ren(coef1_ren),
    .a_addr(coef1_addr),
    .a_wdata(coef1_wdata),
    .a_bm({64{1'b1}}),
    .a_rdata(coef1_rdata),
    .a_bist_en(bist_en),
    .a_bist_men(bist_men_a_deep),
    .a_bist_wen(bist_wen),
    .a_bist_ren(bist_ren),
    .a_bist_addr(bist_addr),
    .a_bist_wdata({64{bist_data}}),
    .a_bist_bm({64{1'b1}})
  );
  // port A, deframer and configuration
  wire       block_hold;
  wire       byte_valid;
  wire [7:0] byte_data;
  wire [6:0] byte_index;
  wire       seg_in_prod_ready;
  wire       seg_in_prod_slot;
  wire       seg_in_prod_commit;
  wire       cfg_open;
  wire       cfg_wr_en;
  wire [7:0] cfg_wr_addr;
  wire [7:0] cfg_wr_data;
  wire       cfg_release;
  wire       port_a_err;

  port_a_rx u_port_a_rx (
    .clk(io_clk),
    .rst_n(io_datapath_rst_n),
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
    .rst_n(io_datapath_rst_n),
    .byte_valid(byte_valid),
    .byte_data(byte_data),
    .byte_index(byte_index),
    .block_hold(block_hold),
    .seg_wr_en(seg_wr_en),
    .seg_wr_addr(seg_wr_addr),
    .seg_wr_data(seg_wr_data),
    .prod_ready(seg_in_prod_ready),
    .prod_slot(seg_in_prod_slot),
    .prod_commit(seg_in_prod_commit),
    .cfg_open(cfg_open),
    .cfg_wr_en(cfg_wr_en),
    .cfg_wr_addr(cfg_wr_addr),
    .cfg_wr_data(cfg_wr_data),
    .cfg_release(cfg_release),
    .err(port_a_err)
  );

  wire       io_decode_enable;
  wire       io_encode_enable;
  wire [3:0] io_qno_min;
  wire [3:0] io_sta_out;
  wire       cfg_decode_en;
  wire       cfg_encode_en;
  wire [3:0] cfg_qno_min;
  wire [3:0] cfg_sta_out;

  cfg_regs u_cfg_regs (
    .clk(io_clk),
    .rst_n(io_rst_sync_n),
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

  // input segment slots
  wire seg_in_cons_valid;
  wire seg_in_cons_slot;
  wire seg_in_cons_release;

  // after a reset the decoder takes no slot, and the expansion no FIFO C word, until the reset's handshake is
  // over, by which time the core copy of the configuration is back in place
  slot_xfer #(.REDO_AFTER_CONSUMER_RESET(1'b1)) u_seg_in_xfer (
    .prod_clk(io_clk),
    .prod_rst_n(io_crossing_rst_n),
    .prod_ready(seg_in_prod_ready),
    .prod_slot(seg_in_prod_slot),
    .prod_commit(seg_in_prod_commit),
    .cons_clk(core_clk),
    .cons_rst_n(core_datapath_rst_n),
    .cons_keep_rst_n(core_crossing_rst_n),
    .cons_hold(core_xrst),
    .cons_valid(seg_in_cons_valid),
    .cons_slot(seg_in_cons_slot),
    .cons_commit(seg_in_cons_release),
    .cons_release(seg_in_cons_release)
  );

  // the io pad reset on core_clk, for the encode settings that a core reset and the BIST hold keep
  wire io_keep_core_rst_n;

  rst_sync u_io_keep_core_rst_sync (
    .clk(core_clk),
    .rst_in_n(io_rst_sync_n),
    .hold(1'b0),
    .test_mode(test_mode),
    .rst_out_n(io_keep_core_rst_n)
  );

  // each input slot carries the configuration from its commit to the decoder's take
  cfg_sync u_cfg_sync (
    .io_clk(io_clk),
    .io_commit(seg_in_prod_commit && seg_in_prod_ready),
    .io_commit_slot(seg_in_prod_slot),
    .io_decode_enable(io_decode_enable),
    .io_encode_enable(io_encode_enable),
    .io_qno_min(io_qno_min),
    .io_sta_out(io_sta_out),
    .core_clk(core_clk),
    .core_rst_n(core_datapath_rst_n),
    .core_keep_rst_n(io_keep_core_rst_n),
    .core_xrst(core_xrst),
    .slot_valid(seg_in_cons_valid),
    .slot(seg_in_cons_slot),
    .cfg_decode_en(cfg_decode_en),
    .cfg_encode_en(cfg_encode_en),
    .cfg_qno_min(cfg_qno_min),
    .cfg_sta_out(cfg_sta_out)
  );

  // decoder and port B
  wire        fifo_b_wr_en;
  wire [15:0] fifo_b_wr_data;
  wire        fifo_b_wr_full;
  wire        fifo_b_rd_valid;
  wire [15:0] fifo_b_rd_data;
  wire        fifo_b_rd_en;
  wire        vld_err;

  vld u_vld (
    .clk(core_clk),
    .rst_n(core_datapath_rst_n),
    .cons_valid(seg_in_cons_valid),
    .cons_slot(seg_in_cons_slot),
    .cons_release(seg_in_cons_release),
    .seg_rd_en(seg_rd_en),
    .seg_rd_addr(seg_rd_addr),
    .seg_rdata(seg_in_b_rdata),
    .fifo_wr_en(fifo_b_wr_en),
    .fifo_wr_data(fifo_b_wr_data),
    .fifo_wr_full(fifo_b_wr_full),
    .cfg_decode_en(cfg_decode_en),
    .test_mode(test_mode),
    .err(vld_err)
  );

  async_fifo u_fifo_b_ctrl (
    .wr_clk(core_clk),
    .wr_rst_n(core_crossing_rst_n),
    .wr_logic_rst_n(core_datapath_rst_n),
    .wr_segment_end(seg_in_cons_release),
    .wr_en(fifo_b_wr_en),
    .wr_data(fifo_b_wr_data),
    .wr_full(fifo_b_wr_full),
    .rd_clk(io_clk),
    .rd_rst_n(io_crossing_rst_n),
    .rd_logic_rst_n(io_datapath_rst_n),
    .rd_hold(1'b0),
    .rd_valid(fifo_b_rd_valid),
    .rd_data(fifo_b_rd_data),
    .rd_en(fifo_b_rd_en),
    .mem_wr_en(fifo_b_mem_wr_en),
    .mem_wr_addr(fifo_b_mem_wr_addr),
    .mem_wr_data(fifo_b_mem_wr_data),
    .mem_rd_en(fifo_b_mem_rd_en),
    .mem_rd_addr(fifo_b_mem_rd_addr),
    .mem_rd_data(fifo_b_b_rdata)
  );

  port_b_tx u_port_b_tx (
    .clk(io_clk),
    .rst_n(io_datapath_rst_n),
    .rd_valid(fifo_b_rd_valid),
    .rd_data(fifo_b_rd_data),
    .rd_en(fifo_b_rd_en),
    .pb_data(pb_data),
    .pb_par(pb_par),
    .pb_valid(pb_valid),
    .pb_ready(pb_ready)
  );

  // port C
  wire        fifo_c_wr_en;
  wire [15:0] fifo_c_wr_data;
  wire        fifo_c_wr_full;
  wire        fifo_c_wr_room;
  wire        fifo_c_rd_valid;
  wire [15:0] fifo_c_rd_data;
  wire        fifo_c_rd_en;
  wire        parity_err;

  port_c_rx u_port_c_rx (
    .clk(io_clk),
    .rst_n(io_datapath_rst_n),
    .core_reset(io_xrst),
    .pc_data(pc_data),
    .pc_par(pc_par),
    .pc_valid(pc_valid),
    .pc_ready(pc_ready),
    .wr_en(fifo_c_wr_en),
    .wr_data(fifo_c_wr_data),
    .wr_full(fifo_c_wr_full),
    .wr_room(fifo_c_wr_room),
    .parity_err(parity_err)
  );

  async_fifo u_fifo_c_ctrl (
    .wr_clk(io_clk),
    .wr_rst_n(io_crossing_rst_n),
    .wr_logic_rst_n(io_datapath_rst_n),
    .wr_segment_end(1'b0),
    .wr_en(fifo_c_wr_en),
    .wr_data(fifo_c_wr_data),
    .wr_full(fifo_c_wr_full),
    .wr_room(fifo_c_wr_room),
    .rd_clk(core_clk),
    .rd_rst_n(core_crossing_rst_n),
    .rd_logic_rst_n(core_datapath_rst_n),
    .rd_hold(core_xrst),
    .rd_valid(fifo_c_rd_valid),
    .rd_data(fifo_c_rd_data),
    .rd_en(fifo_c_rd_en),
    .mem_wr_en(fifo_c_mem_wr_en),
    .mem_wr_addr(fifo_c_mem_wr_addr),
    .mem_wr_data(fifo_c_mem_wr_data),
    .mem_rd_en(fifo_c_mem_rd_en),
    .mem_rd_addr(fifo_c_mem_rd_addr),
    .mem_rd_data(fifo_c_b_rdata)
  );

  // expander
  wire        expand_wr_req;
  wire        expand_wr_grant;
  wire [8:0]  expand_wr_addr;
  wire [63:0] expand_wr_data;
  wire        pair_valid;
  wire        pair_slot;
  wire        pair_half;
  wire        pair_edge;
  wire [2:0]  pair_mb;
  wire [3:0]  pair_modes;
  wire [7:0]  pair_classes;
  wire        pair_release;
  wire        chroma_done;
  wire        fill_seg_start;
  wire        fill_seg_done;
  wire        malformed_err;

  rl_expand u_rl_expand (
    .clk(core_clk),
    .rst_n(core_datapath_rst_n),
    .rd_valid(fifo_c_rd_valid),
    .rd_data(fifo_c_rd_data),
    .rd_en(fifo_c_rd_en),
    .fill_wr_req(expand_wr_req),
    .fill_wr_grant(expand_wr_grant),
    .fill_wr_addr(expand_wr_addr),
    .fill_wr_data(expand_wr_data),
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
    .err(malformed_err)
  );

  // chroma converter
  wire        convert_wr_req;
  wire        convert_wr_grant;
  wire [8:0]  convert_wr_addr;
  wire [63:0] convert_wr_data;
  wire        convert_rd;
  wire [63:0] convert_rdata;

  chroma_conv u_chroma_conv (
    .clk(core_clk),
    .rst_n(core_datapath_rst_n),
    .test_mode(test_mode),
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
    .chroma_rdata(chroma_b_rdata),
    .chroma_a_rd_en(chroma_a_rd_en),
    .chroma_a_rd_addr(chroma_a_rd_addr),
    .chroma_a_busy(chroma_wr_en),
    .chroma_a_rdata(chroma_a_rdata),
    .fill_wr_req(convert_wr_req),
    .fill_rd(convert_rd),
    .fill_wr_grant(convert_wr_grant),
    .fill_wr_addr(convert_wr_addr),
    .fill_wr_data(convert_wr_data),
    .fill_rdata(convert_rdata),
    .chroma_done(chroma_done)
  );

  // coefficient store
  wire        refit_seg_valid;
  wire        refit_encode_en;
  wire [3:0]  refit_qno_min;
  wire [3:0]  refit_sta_out;
  wire        refit_seg_done;
  wire        refit_rd_en;
  wire [8:0]  refit_rd_addr;
  wire [63:0] refit_rdata;

  coef_store u_coef_store (
    .clk(core_clk),
    .rst_n(core_datapath_rst_n),
    .keep_rst_n(core_crossing_rst_n),
    .expand_wr_req(expand_wr_req),
    .expand_wr_grant(expand_wr_grant),
    .expand_wr_addr(expand_wr_addr),
    .expand_wr_data(expand_wr_data),
    .convert_wr_req(convert_wr_req),
    .convert_rd(convert_rd),
    .convert_wr_grant(convert_wr_grant),
    .convert_wr_addr(convert_wr_addr),
    .convert_wr_data(convert_wr_data),
    .convert_rdata(convert_rdata),
    .fill_seg_start(fill_seg_start),
    .fill_seg_done(fill_seg_done),
    .fill_encode_en(cfg_encode_en),
    .fill_qno_min(cfg_qno_min),
    .fill_sta_out(cfg_sta_out),
    .refit_seg_valid(refit_seg_valid),
    .refit_encode_en(refit_encode_en),
    .refit_qno_min(refit_qno_min),
    .refit_sta_out(refit_sta_out),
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

  // refit: trial lanes, decision and encoder
  wire [1:0]       word_pass;
  wire             lane_valid;
  wire             enc_valid;
  wire [3:0]       word_index;
  wire [2:0]       word_block;
  wire [2:0]       word_mb;
  wire             decide_start;
  wire             decide_done;
  wire             enc_idle;
  wire             enc_start;
  wire             enc_read;
  wire             enc_hold;
  wire [263:0]     levels;
  wire [LANES-1:0] lane_fit_valid;
  wire [LANES-1:0] lane_fit;
  wire [3:0]       qno;
  wire             fallback;

  refit_ctrl #(.LANES(LANES)) u_refit_ctrl (
    .clk(core_clk),
    .rst_n(core_datapath_rst_n),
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

  requant_levels u_requant_levels (
    .in_data(refit_rdata),
    .levels(levels)
  );

  trial_lanes #(.LANES(LANES)) u_lanes (
    .clk(core_clk),
    .rst_n(core_datapath_rst_n),
    .test_mode(test_mode),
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

  qdecide #(.LANES(LANES)) u_qdecide (
    .clk(core_clk),
    .rst_n(core_datapath_rst_n),
    .lane_fit_valid(lane_fit_valid),
    .lane_fit(lane_fit),
    .qno_min(refit_qno_min),
    .decide_start(decide_start),
    .decide_done(decide_done),
    .qno(qno),
    .fallback(fallback)
  );

  // output segment slots and port D
  wire seg_out_prod_ready;
  wire seg_out_prod_slot;
  wire seg_out_prod_commit;
  wire seg_out_cons_valid;
  wire seg_out_cons_slot;
  wire seg_out_cons_commit;
  wire seg_out_cons_release;

  vlc_enc u_vlc_enc (
    .clk(core_clk),
    .rst_n(core_datapath_rst_n),
    .test_mode(test_mode),
    .sta_out(refit_sta_out),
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
    .out_rdata(seg_out_a_rdata),
    .prod_ready(seg_out_prod_ready),
    .prod_slot(seg_out_prod_slot),
    .prod_commit(seg_out_prod_commit)
  );

  slot_xfer #(.REDO_AFTER_CONSUMER_RESET(1'b1)) u_seg_out_xfer (
    .prod_clk(core_clk),
    .prod_rst_n(core_crossing_rst_n),
    .prod_ready(seg_out_prod_ready),
    .prod_slot(seg_out_prod_slot),
    .prod_commit(seg_out_prod_commit),
    .cons_clk(io_clk),
    .cons_rst_n(io_datapath_rst_n),
    .cons_keep_rst_n(io_crossing_rst_n),
    .cons_hold(1'b0),
    .cons_valid(seg_out_cons_valid),
    .cons_slot(seg_out_cons_slot),
    .cons_commit(seg_out_cons_commit),
    .cons_release(seg_out_cons_release)
  );

  port_d_tx u_port_d_tx (
    .clk(io_clk),
    .rst_n(io_datapath_rst_n),
    .cons_valid(seg_out_cons_valid),
    .cons_slot(seg_out_cons_slot),
    .cons_commit(seg_out_cons_commit),
    .cons_release(seg_out_cons_release),
    .out_rd_en(slot_rd_en),
    .out_rd_addr(slot_rd_addr),
    .out_rdata(seg_out_b_rdata),
    .pd_data(pd_data),
    .pd_valid(pd_valid),
    .pd_sob(pd_sob),
    .pd_ready(pd_ready)
  );

  // test access port, status and memory test
  wire        status_req;
  wire        status_ack;
  wire [46:0] status_data;
  wire        cmd_req;
  wire        cmd_start;
  wire        cmd_stop;
  wire        cmd_ack;
  wire        bist_start;
  wire        bist_stop;
  wire        bist_stop_run;
  wire        bist_done;
  wire        bist_pass;
  wire [11:0] bist_fail;

  tap u_tap (
    .tck(jtag_tck),
    .trst_n(jtag_trst_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .status_req(status_req),
    .status_ack(status_ack),
    .status_data(status_data),
    .cmd_req(cmd_req),
    .cmd_start(cmd_start),
    .cmd_stop(cmd_stop),
    .cmd_ack(cmd_ack)
  );

  // the event toggles are crossing state: an io reset alone keeps them, so it neither adds nor loses a count
  status_regs u_status_regs (
    .io_clk(io_clk),
    .io_rst_n(io_crossing_rst_n),
    .parity_err(parity_err),
    .port_a_err(port_a_err),
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .xrst(core_xrst),
    .malformed_err(malformed_err),
    .vld_err(vld_err),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .bist_start(bist_start),
    .bist_stop(bist_stop),
    .status_req(status_req),
    .status_ack(status_ack),
    .status_data(status_data),
    .cmd_req(cmd_req),
    .cmd_start(cmd_start),
    .cmd_stop(cmd_stop),
    .cmd_ack(cmd_ack)
  );

  // command 11 with no run in progress is a start alone
  assign bist_stop_run = bist_stop && (bist_busy || !bist_start);

  mbist u_mbist (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .start(bist_start),
    .stop(bist_stop_run),
    .busy(bist_busy),
    .done(bist_done),
    .pass(bist_pass),
    .fail(bist_fail),
    .clock_select(bist_clock_select),
    .clock_ready(bist_clock_ready),
    .bist_en(bist_en),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_men_a_deep(bist_men_a_deep),
    .bist_men_a_short(bist_men_a_short),
    .bist_men_b_deep(bist_men_b_deep),
    .bist_men_b_short(bist_men_b_short),
    .bist_mask_lane0(bist_mask_lane0),
    .bist_mask_lane1(bist_mask_lane1),
    .seg_in_a_rdata(seg_in_a_rdata),
    .seg_in_b_rdata(seg_in_b_rdata),
    .seg_out_a_rdata(seg_out_a_rdata),
    .seg_out_b_rdata(seg_out_b_rdata),
    .fifo_b_a_rdata(fifo_b_a_rdata),
    .fifo_b_b_rdata(fifo_b_b_rdata),
    .fifo_c_a_rdata(fifo_c_a_rdata),
    .fifo_c_b_rdata(fifo_c_b_rdata),
    .chroma_a_rdata(chroma_a_rdata),
    .chroma_b_rdata(chroma_b_rdata),
    .coef0_rdata(coef0_rdata),
    .coef1_rdata(coef1_rdata)
  );

  // scan ends, rewired when the chains are stitched
  assign scan_out = 8'd0;

endmodule
