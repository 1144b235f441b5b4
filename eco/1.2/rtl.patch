diff --git a/rtl/dvt_core.sv b/rtl/dvt_core.sv
index 32ca03d..fd88dc7 100644
--- a/rtl/dvt_core.sv
+++ b/rtl/dvt_core.sv
@@ -46,6 +46,7 @@ module dvt_core #(
   wire io_xrst;
   wire core_datapath_rst_n;
   wire io_datapath_rst_n;
+  wire io_datapath_core_rst_n;
   wire io_held;
   wire [3:0] mux_io_enable;
   wire bist_busy;
@@ -486,6 +487,15 @@ module dvt_core #(
   wire seg_in_cons_slot;
   wire seg_in_cons_release;
 
+  // the io datapath reset on core_clk, for the input slots' release flags, which a core reset leaves alone
+  rst_sync u_io_datapath_core_rst_sync (
+    .clk(core_clk),
+    .rst_in_n(io_datapath_rst_n),
+    .hold(1'b0),
+    .test_mode(test_mode),
+    .rst_out_n(io_datapath_core_rst_n)
+  );
+
   slot_xfer #(.REDO_AFTER_CONSUMER_RESET(1'b1)) u_seg_in_xfer (
     .prod_clk(io_clk),
     .prod_rst_n(io_datapath_rst_n),
@@ -496,6 +506,7 @@ module dvt_core #(
     .cons_clk(core_clk),
     .cons_rst_n(core_datapath_rst_n),
     .cons_xrst(core_xrst),
+    .cons_keep_rst_n(io_datapath_core_rst_n),
     .cons_valid(seg_in_cons_valid),
     .cons_slot(seg_in_cons_slot),
     .cons_release(seg_in_cons_release)
@@ -846,6 +857,7 @@ module dvt_core #(
     .cons_clk(io_clk),
     .cons_rst_n(io_datapath_rst_n),
     .cons_xrst(io_xrst),
+    .cons_keep_rst_n(io_datapath_rst_n),
     .cons_valid(seg_out_cons_valid),
     .cons_slot(seg_out_cons_slot),
     .cons_release(seg_out_cons_release)
@@ -876,6 +888,7 @@ module dvt_core #(
   wire        cmd_ack;
   wire        bist_start;
   wire        bist_stop;
+  wire        bist_stop_run;
   wire        bist_done;
   wire        bist_pass;
   wire [11:0] bist_fail;
@@ -920,11 +933,14 @@ module dvt_core #(
     .cmd_ack(cmd_ack)
   );
 
+  // command 11 with no run in progress is a start alone
+  assign bist_stop_run = bist_stop && (bist_busy || !bist_start);
+
   mbist u_mbist (
     .clk(core_clk),
     .rst_n(core_rst_sync_n),
     .start(bist_start),
-    .stop(bist_stop),
+    .stop(bist_stop_run),
     .busy(bist_busy),
     .done(bist_done),
     .pass(bist_pass),
diff --git a/rtl/mbist.sv b/rtl/mbist.sv
index 66da775..d17c2a4 100644
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -95,13 +95,14 @@ module mbist (
       wait_count <= wait_count + 2'd1;
       case (state)
         IDLE: begin
+          // a stop on the edge of the start ends the run at once, with the clocks never switched
           if (start) begin
-            state <= CLOCK_ON;
+            state <= stop ? CLOCK_OFF : CLOCK_ON;
             busy <= 1'b1;
             done <= 1'b0;
             pass <= 1'b0;
-            aborted <= 1'b0;
-            clock_select <= 1'b1;
+            aborted <= stop;
+            clock_select <= !stop;
           end
         end
 
diff --git a/rtl/slot_xfer.sv b/rtl/slot_xfer.sv
index 9f24182..b6edb91 100644
--- a/rtl/slot_xfer.sv
+++ b/rtl/slot_xfer.sv
@@ -11,6 +11,7 @@ module slot_xfer #(
   input  wire  cons_clk,
   input  wire  cons_rst_n,
   input  wire  cons_xrst,
+  input  wire  cons_keep_rst_n,
   output logic cons_valid,
   output logic cons_slot,
   input  wire  cons_release
@@ -31,6 +32,8 @@ module slot_xfer #(
   logic       older_cons;
   logic       take;
   logic       take_slot;
+  logic [1:0] done_kept;
+  wire  [1:0] done_crossing;
 
   // producer side
   assign slot_free = ~filled & ~held_prod & ~done_prod;
@@ -82,10 +85,12 @@ module slot_xfer #(
     .data_out(held_prod)
   );
 
+  assign done_crossing = REDO_AFTER_CONSUMER_RESET ? done_kept : done;
+
   cdc_sync #(.WIDTH(2)) u_sync_done (
     .clk(prod_clk),
     .rst_n(prod_rst_n),
-    .data_in(done),
+    .data_in(done_crossing),
     .data_out(done_prod)
   );
 
@@ -104,7 +109,7 @@ module slot_xfer #(
     .data_out(older_cons)
   );
 
-  assign slot_avail = filled_cons & ~held & ~done;
+  assign slot_avail = filled_cons & ~held & ~done & ~done_kept;
   assign take = !cons_valid && !cons_xrst && (slot_avail != 2'b00);
   assign take_slot = (slot_avail == 2'b11) ? older_cons : slot_avail[1];
 
@@ -143,4 +148,22 @@ module slot_xfer #(
     end
   end
 
+  // with redo, a copy of done that a consumer reset leaves alone, so a release that the reset meets before it
+  // has crossed still withdraws the slot instead of handing it over again. It is reset with the producer only,
+  // through a synchronizer on the consumer clock, and kept through the crossing reset, while the filled levels
+  // are not yet current. It covers done, so it alone crosses.
+  always_ff @(posedge cons_clk or negedge cons_keep_rst_n) begin
+    if (!cons_keep_rst_n) begin
+      done_kept <= 2'b00;
+    end else begin
+      for (int s = 0; s < 2; s++) begin
+        if (REDO_AFTER_CONSUMER_RESET && cons_valid && cons_release && cons_slot == s[0]) begin
+          done_kept[s] <= 1'b1;
+        end else if (!filled_cons[s] && !cons_xrst) begin
+          done_kept[s] <= 1'b0;
+        end
+      end
+    end
+  end
+
 endmodule
diff --git a/rtl/vld.sv b/rtl/vld.sv
index 0ca6e31..67f2406 100644
--- a/rtl/vld.sv
+++ b/rtl/vld.sv
@@ -101,6 +101,7 @@ module vld (
   logic [9:0]  space_start [5];
   logic [4:0]  space_failed;
   logic [11:0] segment_space;
+  logic [5:0]  block_coefficient [30];
 
   // sequencer
   logic [4:0]  state;
@@ -130,6 +131,7 @@ module vld (
   logic [11:0] over_room;
   logic        over_fits;
   logic [9:0]  pass3_skip;
+  logic [5:0]  resume_coefficient;
 
   // requests to the walker and the decoder
   logic        request;
@@ -277,6 +279,7 @@ module vld (
   logic        result_valid;
   logic        result_eob;
   logic [11:0] result_bits;
+  logic [5:0]  result_coefficient;
   logic        flush;
   logic        result_flush;
   logic        segment_flush;
@@ -335,6 +338,7 @@ module vld (
       space_room <= 10'd0;
       over_room <= 12'd0;
       over_fits <= 1'b0;
+      resume_coefficient <= 6'd0;
       cons_release <= 1'b0;
       sequencer_error <= 1'b0;
       segment_flush <= 1'b0;
@@ -354,6 +358,7 @@ module vld (
       space_failed <= 5'd0;
       for (int i = 0; i < 30; i++) begin
         total[i] <= 12'd0;
+        block_coefficient[i] <= 6'd0;
       end
       for (int i = 0; i < 5; i++) begin
         space_length[i] <= 10'd0;
@@ -424,6 +429,7 @@ module vld (
           end
           if (result_valid) begin
             total[table_index] <= result_bits;
+            block_coefficient[table_index] <= result_coefficient;
             done[table_index] <= result_eob;
             if (result_eob) begin
               space_length[mb] <= mb_space + 10'(block_length) - result_bits[9:0];
@@ -457,6 +463,7 @@ module vld (
             item_request <= 1'b1;
             request_kind <= ITEM_CODES;
             request_length <= 12'(block_length - table_total[6:0]) + 12'(mb_space - mb_cursor);
+            resume_coefficient <= block_coefficient[table_index];
             state <= S_PASS2_WAIT;
           end
         end
@@ -471,6 +478,7 @@ module vld (
               block <= block + 3'd1;
               state <= S_PASS2;
             end else begin
+              block_coefficient[table_index] <= result_coefficient;
               space_start[mb] <= mb_cursor;
               space_failed[mb] <= 1'b1;
               state <= S_PASS2_END;
@@ -525,6 +533,7 @@ module vld (
           request_pad <= 1'b1;
           item_request <= 1'b1;
           request_kind <= ITEM_CODES;
+          resume_coefficient <= block_coefficient[table_index];
           if (failing_block) begin
             if (over_positive) begin
               request_area_start <= block_start + 12'(block_length);
@@ -551,7 +560,12 @@ module vld (
           if (result_valid) begin
             done[table_index] <= 1'b1;
             total[table_index] <= table_total + result_bits;
-            segment_cursor <= segment_space - request_length + result_bits;
+            // an unended block has used up the pool, and its unread bits can lie in its own area
+            if (result_eob) begin
+              segment_cursor <= segment_space - request_length + result_bits;
+            end else begin
+              segment_cursor <= segment_space;
+            end
             sequencer_error <= ~result_eob;
             block <= block + 3'd1;
             state <= S_PASS3;
@@ -1166,6 +1180,7 @@ module vld (
       result_valid <= 1'b0;
       result_eob <= 1'b0;
       result_bits <= 12'd0;
+      result_coefficient <= 6'd0;
       result_flush <= 1'b0;
       decoder_error <= 1'b0;
       dif_sequence <= 4'd0;
@@ -1215,6 +1230,8 @@ module vld (
           result_valid <= 1'b1;
           result_eob <= report_eob;
           result_bits <= item_used + 12'(step_bits);
+          // keep the count before this step, since an incomplete code also moves it
+          result_coefficient <= coefficient;
           result_flush <= (item_kind == ITEM_CODES) | (item_kind == ITEM_INFO);
         end
         // an area item drains the rest of its area after its result
@@ -1239,7 +1256,7 @@ module vld (
         item_used <= 12'd0;
         dc_pending <= next_kind[0] == ITEM_BLOCK;
         draining <= 1'b0;
-        coefficient <= 6'd0;
+        coefficient <= (next_kind[0] == ITEM_CODES) ? resume_coefficient : 6'd0;
         zero_run <= 6'd0;
       end
     end
