deliberate test bug: the ring node of release 1.1, whose reload after a core reset waits only
for ring_hold, so that a short ring reset during the wait leaves the committed values in the
core side; the ring window of the patched testbench must catch it.

--- a/build/eco/src/rtl/dmc_ring_node.sv
+++ b/build/eco/src/rtl/dmc_ring_node.sv
@@ -40,8 +40,6 @@
   logic [4:0]  settle_count;
   logic        reload_pending;
   logic        load_request;
-  logic        ring_landing;
-  logic        ring_busy;
 
   // word decode
   assign operation = ring_in_data[44:43];
@@ -125,31 +123,7 @@
     end
   end
 
-  // ring reset under way at this node
-  // ring_hold reaches the core side two core_clk edges after ring_rst_n falls,
-  // but the ring-side registers are reset only at the fourth ring_clk edge (the
-  // fifth in a channel), later than ring_hold falls after a short pulse.
-  // ring_landing covers that gap: it is set by ring_hold and cleared once the
-  // synchronized ring_live shows the ring side in reset. ring_busy then lasts
-  // until ring_live is back, so it spans the whole ring-side reset whatever the
-  // pulse's width.
-  always_ff @(posedge core_clk) begin
-    if (ring_hold) begin
-      ring_landing <= 1'b1;
-    end else if (!live_sync) begin
-      ring_landing <= 1'b0;
-    end
-  end
-
-  assign ring_busy = ring_hold || ring_landing || !live_sync;
-
-  // Nothing is copied while a ring reset is under way. The reload after a
-  // core reset waits until the ring side has left its reset, and then copies
-  // the ring side's reset values; a commit seen in that time is dropped, and
-  // the host repeats it. A ring reset that reaches this node before its first
-  // copy after a core reset therefore leaves the core side at its reset
-  // values, whatever the pulse's width; one that comes after it leaves the
-  // copied values.
+  // a reload held off by ring_hold is tried again until it has been copied
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       reload_pending <= 1'b1;
@@ -162,9 +136,9 @@
     if (core_rst) begin
       load_request <= 1'b0;
     end else if (settle_count != 5'd0) begin
-      load_request <= (settle_count == 5'd1) && !ring_busy;
+      load_request <= (settle_count == 5'd1);
     end else begin
-      load_request <= !ring_busy && ((reload_pending && !core_load) || (toggle_sync != toggle_seen));
+      load_request <= (reload_pending && !core_load) || (live_sync && (toggle_sync != toggle_seen));
     end
   end
 
