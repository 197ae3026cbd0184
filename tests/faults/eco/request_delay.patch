deliberate test bug: one more register stage on the host request ingress of dmc_port,
which the request latency check of the testbench must catch.

--- a/build/eco/src/rtl/port_host_ingress.sv
+++ b/build/eco/src/rtl/port_host_ingress.sv
@@ -27,6 +27,10 @@
   logic [24:0]  request_line;
   logic [7:0]   request_tag;
   logic         request_write;
+  logic         early_valid;
+  logic [24:0]  early_line;
+  logic [7:0]   early_tag;
+  logic         early_write;
   logic         wdata_write;
   logic [1:0]   channel_index;
   logic [3:0]   channel_select;
@@ -43,16 +47,21 @@
   // host request register
   always_ff @(posedge clk) begin
     if (rst) begin
+      early_valid <= 1'b0;
       request_valid <= 1'b0;
     end else begin
-      request_valid <= ready && host_req_valid;
+      early_valid <= ready && host_req_valid;
+      request_valid <= early_valid;
     end
   end
 
   always_ff @(posedge clk) begin
-    request_line <= host_req_line;
-    request_tag <= host_req_tag;
-    request_write <= host_req_write;
+    early_line <= host_req_line;
+    early_tag <= host_req_tag;
+    early_write <= host_req_write;
+    request_line <= early_line;
+    request_tag <= early_tag;
+    request_write <= early_write;
   end
 
   // channel select and channel-local line address
