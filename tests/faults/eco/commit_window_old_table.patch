deliberate test bug: a wait that a command begins between the take of a commit and the
latest cycle at which the commit reaches the channel takes the old timing value, as the DRAM
model read its table before, so the refresh that test=reconfig places in the window of its
first enable commit, with tRP lowered from 4 to 2, must fail.

--- a/build/eco/src/tb/dmc_dram.sv
+++ b/build/eco/src/tb/dmc_dram.sv
@@ -138,8 +138,6 @@
 
   // value of a wait that a command on the PHY from edge 'label' begins
   function automatic int value(int index, longint label);
-    if (window_open[CHANNEL] && label >= window_start && table_after[index] < table_before[index])
-      return table_after[index];
     return table_before[index];
   endfunction
 
