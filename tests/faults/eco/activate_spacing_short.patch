deliberate test bug: test=latency programs tRRD 4, which is shorter than the wait from the
first ACT through the PRE of bank 1 and its tRP, so the spacing step can no longer tell whether
tRRD binds and must fail.

--- a/build/eco/src/tb/dmc_tb.sv
+++ b/build/eco/src/tb/dmc_tb.sv
@@ -649,7 +649,7 @@ module dmc_tb;
     int request_max = 0;
     int latency;
     timing[TREFI] = 4095;
-    timing[TRRD] = 12;
+    timing[TRRD] = 4;
     mode = 'h8233;
     log_commands = 1;
     measure_latency = 1;
