deliberate test bug: the same-line sweep of test=latency is moved three cycles late, so
that no second request arrives in the pick of the first, which the sweep's coverage count
must catch.

--- a/build/eco/src/tb/dmc_tb.sv
+++ b/build/eco/src/tb/dmc_tb.sv
@@ -672,7 +672,7 @@
           fail($sformatf("no column command on ch%0d for the same-line request", c));
           continue;
         end
-        center = int'(column - GRANT_TO_PHY - ARRIVAL_EDGES - taken);
+        center = int'(column - GRANT_TO_PHY - ARRIVAL_EDGES - taken) + 3;
 
         for (int offset = center - 2; offset <= center + 2; offset++) begin
           host_op_t second;
