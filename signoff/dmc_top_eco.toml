# Release 1.2: release 1.1's routed top with the functional ECO of eco/
# (flow/common/partition_functional_eco.tcl) on its partitions' ECO'd
# layouts and views, signed off against the same locked limits.
include = ["signoff/dmc_top.limits.toml", "signoff/dmc_top.common.toml"]
design = "designs/dmc_top_eco.json"

[files]
synth = "build/eco/syn/dmc_top/netlist.v"
def = "build/eco/pnr/dmc_top/final.def"
gds = "build/eco/pnr/dmc_top/final.gds"

# Against release 1.1's routed top, as make rebuilds it. The new register
# early_seen joins the clock tree and its scan chain; nothing is removed.
[frozen]
start = "build/pnr/dmc_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring.early_seen$_DFF_P_"]
reason = "the new register early_seen of top_ring joins the clock tree"

# targets of the ECO, set from its plan (build/eco/plan/dmc_top.txt, from the
# synthesized netlists alone): the new cells, the released cone at most, no
# cell of the start moved, and every cone net and cone input, each changed
# register's old and new data net, each new register's clock, scan enable
# and scan net, the output net of each released cell, and one kept net in
# five new cells that the router may have to reroute
[[goal]]
figure = "cells_added"
max = 3

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 13

# the partitions after the ECO
[[macro]]
name = "dmc_port"
lef = "build/eco/pnr/dmc_port/dmc_port.lef"
gds = "build/eco/pnr/dmc_port/final.gds"
lib = { slow = "build/eco/pnr/dmc_port/dmc_port_slow.lib", typical = "build/eco/pnr/dmc_port/dmc_port_typical.lib", fast = "build/eco/pnr/dmc_port/dmc_port_fast.lib" }

[[macro]]
name = "dmc_channel"
lef = "build/eco/pnr/dmc_channel/dmc_channel.lef"
gds = "build/eco/pnr/dmc_channel/final.gds"
lib = { slow = "build/eco/pnr/dmc_channel/dmc_channel_slow.lib", typical = "build/eco/pnr/dmc_channel/dmc_channel_typical.lib", fast = "build/eco/pnr/dmc_channel/dmc_channel_fast.lib" }

# the bench faults of release 1.1, planted in the patched copy, and release 1.1's ring node

[[fault]]
patch = "tests/faults/eco/request_delay.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/same_line_sweep_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/commit_window_old_table.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/activate_spacing_short.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/new_run_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco/ring_window_old_rule.patch"
fails = "bench"
