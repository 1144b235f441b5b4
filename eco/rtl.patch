diff --git a/rtl/clk_mux.sv b/rtl/clk_mux.sv
index 1381b2d..9a31803 100644
--- a/rtl/clk_mux.sv
+++ b/rtl/clk_mux.sv
@@ -5,63 +5,76 @@ module clk_mux (
   input  wire  core_rst_n,
   input  wire  select_core,
   input  wire  test_mode,
+  input  wire  scan_en,
+  input  wire  io_held,
   output wire  clk_out,
-  output logic core_selected
+  output logic core_selected,
+  output logic io_enable
 );
 
-  logic io_enable;
   logic select_core_io;
   logic core_on_io;
   logic io_on_core;
+  wire  select_request;
+  wire  core_side_rst_n;
   wire  io_gated_clk;
   wire  core_gated_clk;
 
+  // test mode asks for io_clk through the same handshake as the end of a run
+  assign select_request = select_core && !test_mode;
+
   // io side
-  cdc_sync u_sync_select (
+  // the synchronizers leave reset as if core_clk were on, so io_rst_n alone never opens the io gate
+  cdc_sync #(.RESET_VALUE(1'b1)) u_sync_select (
     .clk(io_clk),
     .rst_n(io_rst_n),
-    .data_in(select_core),
+    .data_in(select_request),
     .data_out(select_core_io)
   );
 
-  cdc_sync u_sync_core_on (
+  cdc_sync #(.RESET_VALUE(1'b1)) u_sync_core_on (
     .clk(io_clk),
     .rst_n(io_rst_n),
     .data_in(core_selected),
     .data_out(core_on_io)
   );
 
-  // io_enable leaves reset set, so the io-side ports have their clock from the first edge after io_rst_n;
-  // an io reset during BIST would overlap the two clocks, so BIST runs with the datapath resets held off
+  // the io half lets go of io_clk only once the io datapath has been in reset for a cycle
   always_ff @(posedge io_clk or negedge io_rst_n) begin
     if (!io_rst_n) begin
-      io_enable <= 1'b1;
+      io_enable <= 1'b0;
     end else begin
-      io_enable <= !select_core_io && !core_on_io;
+      io_enable <= !(select_core_io && io_held) && !core_on_io;
     end
   end
 
-  // core side; out of reset it takes io_clk as running
+  // core side
+  // held off while test_mode is high outside shift, so after a scan load the core half starts from off
+  // and waits for the io half; in shift the flops stay on their chains
+  assign core_side_rst_n = core_rst_n && !(test_mode && !scan_en);
+
   cdc_sync #(.RESET_VALUE(1'b1)) u_sync_io_on (
     .clk(core_clk),
-    .rst_n(core_rst_n),
+    .rst_n(core_side_rst_n),
     .data_in(io_enable),
     .data_out(io_on_core)
   );
 
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
+  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
+    if (!core_side_rst_n) begin
       core_selected <= 1'b0;
     end else begin
-      core_selected <= select_core && !io_on_core;
+      core_selected <= select_request && !io_on_core;
     end
   end
 
-  // test mode passes io_clk whatever the select flops hold
+  // gates
+  // the test enable passes io_clk only while shifting, when the core half is held off; test_mode must rise
+  // and fall with scan_en low, as the board holds it in functional use
   clk_gate u_gate_io (
     .clk(io_clk),
     .enable(io_enable),
-    .test_enable(test_mode),
+    .test_enable(test_mode && scan_en),
     .gated_clk(io_gated_clk)
   );
 
diff --git a/rtl/coef_store.sv b/rtl/coef_store.sv
index 5990d8f..76ffd85 100644
--- a/rtl/coef_store.sv
+++ b/rtl/coef_store.sv
@@ -54,7 +54,7 @@ module coef_store (
   logic [8:0]  fill_config;
   logic [8:0]  bank_config [2];
   logic        refit_bank_q1;
-  logic        refit_bank_q2;
+  logic [5:0]  refit_bank_q2;
 
   // fill side arbitration
   assign fill_writable = fill_open && !bank_full[fill_bank];
@@ -138,13 +138,17 @@ module coef_store (
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       refit_bank_q1 <= 1'b0;
-      refit_bank_q2 <= 1'b0;
+      refit_bank_q2 <= 6'd0;
     end else begin
       refit_bank_q1 <= refit_bank;
-      refit_bank_q2 <= refit_bank_q1;
+      refit_bank_q2 <= {6{refit_bank_q1}};
     end
   end
 
-  assign refit_rdata = refit_bank_q2 ? coef1_rdata : coef0_rdata;
+  // six copies of the select, one for each run of about eleven bits, so no single flop drives all 64 read
+  // multiplexers that feed the six trial lanes
+  for (genvar i = 0; i < 64; i++) begin : g_bit
+    assign refit_rdata[i] = refit_bank_q2[i * 6 / 64] ? coef1_rdata[i] : coef0_rdata[i];
+  end
 
 endmodule
diff --git a/rtl/dvt_core.sv b/rtl/dvt_core.sv
index 0b098a3..32ca03d 100644
--- a/rtl/dvt_core.sv
+++ b/rtl/dvt_core.sv
@@ -8,9 +8,9 @@ module dvt_core #(
   input  wire        io_rst_n,
   input  wire        jtag_trst_n,
   input  wire        test_mode,
+  input  wire        scan_en,
   // the scan inputs are connected when the chains are stitched
   /* verilator lint_off UNUSEDSIGNAL */
-  input  wire        scan_en,
   input  wire [7:0]  scan_in,
   /* verilator lint_on UNUSEDSIGNAL */
   output wire [7:0]  scan_out,
@@ -44,6 +44,11 @@ module dvt_core #(
   wire io_rst_sync_n;
   wire core_xrst;
   wire io_xrst;
+  wire core_datapath_rst_n;
+  wire io_datapath_rst_n;
+  wire io_held;
+  wire [3:0] mux_io_enable;
+  wire bist_busy;
 
   rst_ctrl u_rst_ctrl (
     .core_clk(core_clk),
@@ -51,8 +56,13 @@ module dvt_core #(
     .core_rst_in_n(core_rst_n),
     .io_rst_in_n(io_rst_n),
     .test_mode(test_mode),
+    .bist_hold(bist_busy),
+    .mux_io_enable(mux_io_enable),
     .core_rst_n(core_rst_sync_n),
     .io_rst_n(io_rst_sync_n),
+    .core_datapath_rst_n(core_datapath_rst_n),
+    .io_datapath_rst_n(io_datapath_rst_n),
+    .io_held(io_held),
     .core_xrst(core_xrst),
     .io_xrst(io_xrst)
   );
@@ -72,8 +82,11 @@ module dvt_core #(
     .core_rst_n(core_rst_sync_n),
     .select_core(bist_clock_select),
     .test_mode(test_mode),
+    .scan_en(scan_en),
     .clk_out(seg_in_a_clk),
-    .core_selected(bist_clock_ready[0])
+    .core_selected(bist_clock_ready[0]),
+    .io_held(io_held),
+    .io_enable(mux_io_enable[0])
   );
 
   clk_mux u_clk_mux_seg_out (
@@ -83,8 +96,11 @@ module dvt_core #(
     .core_rst_n(core_rst_sync_n),
     .select_core(bist_clock_select),
     .test_mode(test_mode),
+    .scan_en(scan_en),
     .clk_out(seg_out_b_clk),
-    .core_selected(bist_clock_ready[1])
+    .core_selected(bist_clock_ready[1]),
+    .io_held(io_held),
+    .io_enable(mux_io_enable[1])
   );
 
   clk_mux u_clk_mux_fifo_b (
@@ -94,8 +110,11 @@ module dvt_core #(
     .core_rst_n(core_rst_sync_n),
     .select_core(bist_clock_select),
     .test_mode(test_mode),
+    .scan_en(scan_en),
     .clk_out(fifo_b_b_clk),
-    .core_selected(bist_clock_ready[2])
+    .core_selected(bist_clock_ready[2]),
+    .io_held(io_held),
+    .io_enable(mux_io_enable[2])
   );
 
   clk_mux u_clk_mux_fifo_c (
@@ -105,8 +124,11 @@ module dvt_core #(
     .core_rst_n(core_rst_sync_n),
     .select_core(bist_clock_select),
     .test_mode(test_mode),
+    .scan_en(scan_en),
     .clk_out(fifo_c_a_clk),
-    .core_selected(bist_clock_ready[3])
+    .core_selected(bist_clock_ready[3]),
+    .io_held(io_held),
+    .io_enable(mux_io_enable[3])
   );
 
   // memory ports
@@ -392,7 +414,7 @@ module dvt_core #(
 
   port_a_rx u_port_a_rx (
     .clk(io_clk),
-    .rst_n(io_rst_sync_n),
+    .rst_n(io_datapath_rst_n),
     .pa_data(pa_data),
     .pa_valid(pa_valid),
     .pa_ready(pa_ready),
@@ -404,7 +426,7 @@ module dvt_core #(
 
   deframer u_deframer (
     .clk(io_clk),
-    .rst_n(io_rst_sync_n),
+    .rst_n(io_datapath_rst_n),
     .byte_valid(byte_valid),
     .byte_data(byte_data),
     .byte_index(byte_index),
@@ -445,13 +467,13 @@ module dvt_core #(
 
   cfg_sync u_cfg_sync (
     .io_clk(io_clk),
-    .io_rst_n(io_rst_sync_n),
+    .io_rst_n(io_datapath_rst_n),
     .io_decode_enable(io_decode_enable),
     .io_encode_enable(io_encode_enable),
     .io_qno_min(io_qno_min),
     .io_sta_out(io_sta_out),
     .core_clk(core_clk),
-    .core_rst_n(core_rst_sync_n),
+    .core_rst_n(core_datapath_rst_n),
     .decode_boundary(decode_boundary),
     .cfg_decode_en(cfg_decode_en),
     .cfg_encode_en(cfg_encode_en),
@@ -466,13 +488,13 @@ module dvt_core #(
 
   slot_xfer #(.REDO_AFTER_CONSUMER_RESET(1'b1)) u_seg_in_xfer (
     .prod_clk(io_clk),
-    .prod_rst_n(io_rst_sync_n),
+    .prod_rst_n(io_datapath_rst_n),
     .prod_xrst(io_xrst),
     .prod_ready(seg_in_prod_ready),
     .prod_slot(seg_in_prod_slot),
     .prod_commit(seg_in_prod_commit),
     .cons_clk(core_clk),
-    .cons_rst_n(core_rst_sync_n),
+    .cons_rst_n(core_datapath_rst_n),
     .cons_xrst(core_xrst),
     .cons_valid(seg_in_cons_valid),
     .cons_slot(seg_in_cons_slot),
@@ -493,7 +515,7 @@ module dvt_core #(
 
   vld u_vld (
     .clk(core_clk),
-    .rst_n(core_rst_sync_n),
+    .rst_n(core_datapath_rst_n),
     .cons_valid(seg_in_cons_valid),
     .cons_slot(seg_in_cons_slot),
     .cons_release(seg_in_cons_release),
@@ -509,13 +531,13 @@ module dvt_core #(
 
   async_fifo u_fifo_b_ctrl (
     .wr_clk(core_clk),
-    .wr_rst_n(core_rst_sync_n),
+    .wr_rst_n(core_datapath_rst_n),
     .wr_xrst(core_xrst),
     .wr_en(fifo_b_wr_en),
     .wr_data(fifo_b_wr_data),
     .wr_full(fifo_b_wr_full),
     .rd_clk(io_clk),
-    .rd_rst_n(io_rst_sync_n),
+    .rd_rst_n(io_datapath_rst_n),
     .rd_xrst(io_xrst),
     .rd_valid(fifo_b_rd_valid),
     .rd_data(fifo_b_rd_data),
@@ -530,7 +552,7 @@ module dvt_core #(
 
   port_b_tx u_port_b_tx (
     .clk(io_clk),
-    .rst_n(io_rst_sync_n),
+    .rst_n(io_datapath_rst_n),
     .xrst(io_xrst),
     .rd_valid(fifo_b_rd_valid),
     .rd_data(fifo_b_rd_data),
@@ -552,7 +574,7 @@ module dvt_core #(
 
   port_c_rx u_port_c_rx (
     .clk(io_clk),
-    .rst_n(io_rst_sync_n),
+    .rst_n(io_datapath_rst_n),
     .xrst(io_xrst),
     .pc_data(pc_data),
     .pc_par(pc_par),
@@ -566,13 +588,13 @@ module dvt_core #(
 
   async_fifo u_fifo_c_ctrl (
     .wr_clk(io_clk),
-    .wr_rst_n(io_rst_sync_n),
+    .wr_rst_n(io_datapath_rst_n),
     .wr_xrst(io_xrst),
     .wr_en(fifo_c_wr_en),
     .wr_data(fifo_c_wr_data),
     .wr_full(fifo_c_wr_full),
     .rd_clk(core_clk),
-    .rd_rst_n(core_rst_sync_n),
+    .rd_rst_n(core_datapath_rst_n),
     .rd_xrst(core_xrst),
     .rd_valid(fifo_c_rd_valid),
     .rd_data(fifo_c_rd_data),
@@ -605,7 +627,7 @@ module dvt_core #(
 
   rl_expand u_rl_expand (
     .clk(core_clk),
-    .rst_n(core_rst_sync_n),
+    .rst_n(core_datapath_rst_n),
     .rd_valid(fifo_c_rd_valid),
     .rd_data(fifo_c_rd_data),
     .rd_en(fifo_c_rd_en),
@@ -638,7 +660,7 @@ module dvt_core #(
 
   chroma_conv u_chroma_conv (
     .clk(core_clk),
-    .rst_n(core_rst_sync_n),
+    .rst_n(core_datapath_rst_n),
     .test_mode(test_mode),
     .pair_valid(pair_valid),
     .pair_slot(pair_slot),
@@ -670,7 +692,7 @@ module dvt_core #(
 
   coef_store u_coef_store (
     .clk(core_clk),
-    .rst_n(core_rst_sync_n),
+    .rst_n(core_datapath_rst_n),
     .expand_wr_req(expand_wr_req),
     .expand_wr_grant(expand_wr_grant),
     .expand_wr_addr(expand_wr_addr),
@@ -727,7 +749,7 @@ module dvt_core #(
 
   refit_ctrl #(.LANES(LANES)) u_refit_ctrl (
     .clk(core_clk),
-    .rst_n(core_rst_sync_n),
+    .rst_n(core_datapath_rst_n),
     .encode_enable(refit_encode_en),
     .refit_seg_valid(refit_seg_valid),
     .refit_seg_done(refit_seg_done),
@@ -755,7 +777,7 @@ module dvt_core #(
   for (genvar k = 0; k < LANES; k++) begin : g_lane
     trial_lane #(.LANES(LANES), .INDEX(k)) u_lane (
       .clk(core_clk),
-      .rst_n(core_rst_sync_n),
+      .rst_n(core_datapath_rst_n),
       .pass(word_pass),
       .in_valid(lane_valid),
       .in_class(refit_rdata[10:9]),
@@ -770,7 +792,7 @@ module dvt_core #(
 
   qdecide #(.LANES(LANES)) u_qdecide (
     .clk(core_clk),
-    .rst_n(core_rst_sync_n),
+    .rst_n(core_datapath_rst_n),
     .lane_fit_valid(lane_fit_valid),
     .lane_fit(lane_fit),
     .qno_min(refit_qno_min),
@@ -790,7 +812,7 @@ module dvt_core #(
 
   vlc_enc u_vlc_enc (
     .clk(core_clk),
-    .rst_n(core_rst_sync_n),
+    .rst_n(core_datapath_rst_n),
     .sta_out(refit_sta_out),
     .qno(qno),
     .fallback(fallback),
@@ -816,13 +838,13 @@ module dvt_core #(
 
   slot_xfer u_seg_out_xfer (
     .prod_clk(core_clk),
-    .prod_rst_n(core_rst_sync_n),
+    .prod_rst_n(core_datapath_rst_n),
     .prod_xrst(core_xrst),
     .prod_ready(seg_out_prod_ready),
     .prod_slot(seg_out_prod_slot),
     .prod_commit(seg_out_prod_commit),
     .cons_clk(io_clk),
-    .cons_rst_n(io_rst_sync_n),
+    .cons_rst_n(io_datapath_rst_n),
     .cons_xrst(io_xrst),
     .cons_valid(seg_out_cons_valid),
     .cons_slot(seg_out_cons_slot),
@@ -831,7 +853,7 @@ module dvt_core #(
 
   port_d_tx u_port_d_tx (
     .clk(io_clk),
-    .rst_n(io_rst_sync_n),
+    .rst_n(io_datapath_rst_n),
     .cons_valid(seg_out_cons_valid),
     .cons_slot(seg_out_cons_slot),
     .cons_release(seg_out_cons_release),
@@ -854,7 +876,6 @@ module dvt_core #(
   wire        cmd_ack;
   wire        bist_start;
   wire        bist_stop;
-  wire        bist_busy;
   wire        bist_done;
   wire        bist_pass;
   wire [11:0] bist_fail;
diff --git a/rtl/mbist.sv b/rtl/mbist.sv
index ae57e5a..66da775 100644
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -120,7 +120,10 @@ module mbist (
 
         // memory enables stay low for a cycle on each side of a bist_en change
         ENABLE: begin
-          if (wait_count == 2'd1) begin
+          if (stop) begin
+            state <= DRAIN;
+            aborted <= 1'b1;
+          end else if (wait_count == 2'd1) begin
             state <= MARCH;
             port_b <= 1'b0;
             element <= 3'd0;
@@ -153,7 +156,11 @@ module mbist (
           end
         end
 
+        // from here a stop only marks the run as stopped; the handover back goes on as planned
         DRAIN: begin
+          if (stop) begin
+            aborted <= 1'b1;
+          end
           if (wait_count == 2'd3) begin
             state <= DISABLE;
             bist_en <= 1'b0;
@@ -161,6 +168,9 @@ module mbist (
         end
 
         DISABLE: begin
+          if (stop) begin
+            aborted <= 1'b1;
+          end
           if (wait_count == 2'd1) begin
             state <= CLOCK_OFF;
             clock_select <= 1'b0;
@@ -169,11 +179,14 @@ module mbist (
 
         CLOCK_OFF: begin
           wait_count <= 2'd0;
+          if (stop) begin
+            aborted <= 1'b1;
+          end
           if (clock_ready == 4'h0) begin
             state <= IDLE;
             busy <= 1'b0;
-            done <= !aborted;
-            pass <= !aborted && fail == 12'd0;
+            done <= !aborted && !stop;
+            pass <= !aborted && !stop && fail == 12'd0;
           end
         end
 
diff --git a/rtl/rst_ctrl.sv b/rtl/rst_ctrl.sv
index 192336d..4d2c074 100644
--- a/rtl/rst_ctrl.sv
+++ b/rtl/rst_ctrl.sv
@@ -4,8 +4,13 @@ module rst_ctrl (
   input  wire  core_rst_in_n,
   input  wire  io_rst_in_n,
   input  wire  test_mode,
+  input  wire  bist_hold,
+  input  wire  [3:0] mux_io_enable,
   output wire  core_rst_n,
   output wire  io_rst_n,
+  output wire  core_datapath_rst_n,
+  output wire  io_datapath_rst_n,
+  output logic io_held,
   output logic core_xrst,
   output logic io_xrst
 );
@@ -18,11 +23,14 @@ module rst_ctrl (
   logic core_ack_io;
   logic io_request_core;
   logic io_ack_core;
+  logic bist_hold_io;
+  wire  io_hold;
 
-  // domain resets
+  // pad resets
   rst_sync u_core_rst_sync (
     .clk(core_clk),
     .rst_in_n(core_rst_in_n),
+    .hold(1'b0),
     .test_mode(test_mode),
     .rst_out_n(core_rst_n)
   );
@@ -30,21 +38,61 @@ module rst_ctrl (
   rst_sync u_io_rst_sync (
     .clk(io_clk),
     .rst_in_n(io_rst_in_n),
+    .hold(1'b0),
     .test_mode(test_mode),
     .rst_out_n(io_rst_n)
   );
 
+  // datapath resets, also held through a bist run
+  rst_sync u_core_datapath_rst_sync (
+    .clk(core_clk),
+    .rst_in_n(core_rst_in_n),
+    .hold(bist_hold),
+    .test_mode(test_mode),
+    .rst_out_n(core_datapath_rst_n)
+  );
+
+  // the hold is taken as on from an io reset until the synchronizer has seen it, so an io reset inside a
+  // run never lets the io datapath out early
+  cdc_sync #(.RESET_VALUE(1'b1)) u_sync_bist_hold (
+    .clk(io_clk),
+    .rst_n(io_rst_n),
+    .data_in(bist_hold),
+    .data_out(bist_hold_io)
+  );
+
+  // the io datapath leaves reset only once every memory clock mux is back on io_clk
+  assign io_hold = bist_hold_io || !(&mux_io_enable);
+
+  rst_sync u_io_datapath_rst_sync (
+    .clk(io_clk),
+    .rst_in_n(io_rst_in_n),
+    .hold(io_hold),
+    .test_mode(test_mode),
+    .rst_out_n(io_datapath_rst_n)
+  );
+
+  // the muxes leave io_clk a cycle after the io datapath reset is on, so no io-side memory enable is
+  // launched on io_clk and taken by core_clk
+  always_ff @(posedge io_clk or negedge io_rst_n) begin
+    if (!io_rst_n) begin
+      io_held <= 1'b1;
+    end else begin
+      io_held <= bist_hold_io;
+    end
+  end
+
   // a reset sets its own request, so even a short pulse is held until the other side acknowledges
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
+  always_ff @(posedge core_clk or negedge core_datapath_rst_n) begin
+    if (!core_datapath_rst_n) begin
       core_request <= 1'b1;
     end else if (io_ack_core) begin
       core_request <= 1'b0;
     end
   end
 
-  always_ff @(posedge io_clk or negedge io_rst_n) begin
-    if (!io_rst_n) begin
+  always_ff @(posedge io_clk or negedge io_datapath_rst_n) begin
+    if (!io_datapath_rst_n) begin
       io_request <= 1'b1;
     end else if (core_ack_io) begin
       io_request <= 1'b0;
@@ -52,16 +100,16 @@ module rst_ctrl (
   end
 
   // acknowledges
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
+  always_ff @(posedge core_clk or negedge core_datapath_rst_n) begin
+    if (!core_datapath_rst_n) begin
       core_ack <= 1'b0;
     end else begin
       core_ack <= io_request_core;
     end
   end
 
-  always_ff @(posedge io_clk or negedge io_rst_n) begin
-    if (!io_rst_n) begin
+  always_ff @(posedge io_clk or negedge io_datapath_rst_n) begin
+    if (!io_datapath_rst_n) begin
       io_ack <= 1'b0;
     end else begin
       io_ack <= core_request_io;
@@ -71,43 +119,43 @@ module rst_ctrl (
   // crossings
   cdc_sync u_sync_core_request (
     .clk(io_clk),
-    .rst_n(io_rst_n),
+    .rst_n(io_datapath_rst_n),
     .data_in(core_request),
     .data_out(core_request_io)
   );
 
   cdc_sync u_sync_io_ack (
     .clk(core_clk),
-    .rst_n(core_rst_n),
+    .rst_n(core_datapath_rst_n),
     .data_in(io_ack),
     .data_out(io_ack_core)
   );
 
   cdc_sync u_sync_io_request (
     .clk(core_clk),
-    .rst_n(core_rst_n),
+    .rst_n(core_datapath_rst_n),
     .data_in(io_request),
     .data_out(io_request_core)
   );
 
   cdc_sync u_sync_core_ack (
     .clk(io_clk),
-    .rst_n(io_rst_n),
+    .rst_n(io_datapath_rst_n),
     .data_in(core_ack),
     .data_out(core_ack_io)
   );
 
   // crossing resets, held until both handshakes are complete
-  always_ff @(posedge core_clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
+  always_ff @(posedge core_clk or negedge core_datapath_rst_n) begin
+    if (!core_datapath_rst_n) begin
       core_xrst <= 1'b1;
     end else begin
       core_xrst <= core_request || io_ack_core || io_request_core || core_ack;
     end
   end
 
-  always_ff @(posedge io_clk or negedge io_rst_n) begin
-    if (!io_rst_n) begin
+  always_ff @(posedge io_clk or negedge io_datapath_rst_n) begin
+    if (!io_datapath_rst_n) begin
       io_xrst <= 1'b1;
     end else begin
       io_xrst <= io_request || core_ack_io || core_request_io || io_ack;
diff --git a/rtl/rst_sync.sv b/rtl/rst_sync.sv
index e560f7d..f73ba0c 100644
--- a/rtl/rst_sync.sv
+++ b/rtl/rst_sync.sv
@@ -1,6 +1,7 @@
 module rst_sync (
   input  wire clk,
   input  wire rst_in_n,
+  input  wire hold,
   input  wire test_mode,
   output wire rst_out_n
 );
@@ -8,13 +9,14 @@ module rst_sync (
   logic release_stage1;
   logic release_stage2;
 
+  // hold is a flop on clk: it asserts the reset at the next edge and releases it through both stages
   always_ff @(posedge clk or negedge rst_in_n) begin
     if (!rst_in_n) begin
       release_stage1 <= 1'b0;
       release_stage2 <= 1'b0;
     end else begin
-      release_stage1 <= 1'b1;
-      release_stage2 <= release_stage1;
+      release_stage1 <= !hold;
+      release_stage2 <= release_stage1 && !hold;
     end
   end
 
diff --git a/rtl/status_regs.sv b/rtl/status_regs.sv
index 63ccb0b..2152bec 100644
--- a/rtl/status_regs.sv
+++ b/rtl/status_regs.sv
@@ -112,7 +112,9 @@ module status_regs (
   end
 
   // commands from the test access port
-  cdc_sync u_sync_cmd_req (
+  // the request side and the acknowledge leave reset high, so a request already raised when core_rst_n
+  // fell or rose is acknowledged without being acted on, and only a request that rises afterwards counts
+  cdc_sync #(.RESET_VALUE(1'b1)) u_sync_cmd_req (
     .clk(clk),
     .rst_n(rst_n),
     .data_in(cmd_req),
@@ -121,7 +123,7 @@ module status_regs (
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      cmd_ack <= 1'b0;
+      cmd_ack <= 1'b1;
       bist_start <= 1'b0;
       bist_stop <= 1'b0;
     end else begin
