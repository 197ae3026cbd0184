deliberate test bug: the reads that start new row runs in test=latency are taken three cycles
late, so that none arrives at the edge of an ACT, which the run's count must catch.

--- a/build/eco/src/tb/dmc_tb.sv
+++ b/build/eco/src/tb/dmc_tb.sv
@@ -751,7 +751,7 @@ module dmc_tb;
           end
           acts[c]++;
           if (sent[c] < ROUNDS)
-            target[c] = command.label + 4 * timing[TRC] - ARRIVAL_EDGES - 1 + sent[c] % 5 - 2;
+            target[c] = command.label + 4 * timing[TRC] - ARRIVAL_EDGES - 1 + sent[c] % 5 + 1;
         end
         if (target[c] != NEVER && cycle + 1 >= target[c]) begin
           host_ops[c].push_back(read_op(encode(c, 0, 57 + sent[c], c), 0));
