--- a/rtl/dmc_ring_node.sv
+++ b/rtl/dmc_ring_node.sv
@@ -40,6 +40,8 @@
   logic [4:0]  settle_count;
   logic        reload_pending;
   logic        load_request;
+  logic        ring_landing;
+  logic        ring_busy;
 
   // word decode
   assign operation = ring_in_data[44:43];
@@ -123,7 +125,31 @@
     end
   end
 
-  // a reload held off by ring_hold is tried again until it has been copied
+  // ring reset under way at this node
+  // ring_hold reaches the core side two core_clk edges after ring_rst_n falls,
+  // but the ring-side registers are reset only at the fourth ring_clk edge (the
+  // fifth in a channel), later than ring_hold falls after a short pulse.
+  // ring_landing covers that gap: it is set by ring_hold and cleared once the
+  // synchronized ring_live shows the ring side in reset. ring_busy then lasts
+  // until ring_live is back, so it spans the whole ring-side reset whatever the
+  // pulse's width.
+  always_ff @(posedge core_clk) begin
+    if (ring_hold) begin
+      ring_landing <= 1'b1;
+    end else if (!live_sync) begin
+      ring_landing <= 1'b0;
+    end
+  end
+
+  assign ring_busy = ring_hold || ring_landing || !live_sync;
+
+  // Nothing is copied while a ring reset is under way. The reload after a
+  // core reset waits until the ring side has left its reset, and then copies
+  // the ring side's reset values; a commit seen in that time is dropped, and
+  // the host repeats it. A ring reset that reaches this node before its first
+  // copy after a core reset therefore leaves the core side at its reset
+  // values, whatever the pulse's width; one that comes after it leaves the
+  // copied values.
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       reload_pending <= 1'b1;
@@ -136,9 +162,9 @@
     if (core_rst) begin
       load_request <= 1'b0;
     end else if (settle_count != 5'd0) begin
-      load_request <= (settle_count == 5'd1);
+      load_request <= (settle_count == 5'd1) && !ring_busy;
     end else begin
-      load_request <= (reload_pending && !core_load) || (live_sync && (toggle_sync != toggle_seen));
+      load_request <= !ring_busy && ((reload_pending && !core_load) || (toggle_sync != toggle_seen));
     end
   end
 
--- a/rtl/top_ring.sv
+++ b/rtl/top_ring.sv
@@ -14,10 +14,17 @@
 );
 
   logic ready;
+  logic early_seen;
 
   // ready follows the port ring reset, which ends last
+  // A pulse shorter than a ring_clk period lets ring_rst_early fall at the
+  // second ring edge, before the port ring reset has risen at the third.
+  // ready therefore also stays low while ring_rst_early, or its copy one edge
+  // later, is high, so that ring_out_ready stays low from the assertion until
+  // the port has left its reset, whatever the pulse's width.
   always_ff @(posedge ring_clk) begin
-    ready <= !port_ring_rst;
+    early_seen <= ring_rst_early;
+    ready <= !port_ring_rst && !ring_rst_early && !early_seen;
   end
 
   assign ring_out_ready = ready && !ring_rst_early;
