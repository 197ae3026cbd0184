# Release 1.2: release 1.1's routed dmc_channel with the functional ECO of eco/
# (flow/common/partition_functional_eco.tcl), signed off against the same
# locked limits.
include = ["signoff/dmc_channel.limits.toml", "signoff/dmc_channel.common.toml"]
design = "designs/dmc_channel_eco.json"

[files]
synth = "build/eco/syn/dmc_channel/netlist.v"
def = "build/eco/pnr/dmc_channel/final.def"
gds = "build/eco/pnr/dmc_channel/final.gds"

# Against release 1.1's routed database, as make rebuilds it. The logic that
# the change leaves without a load is removed, and the new register joins the
# clock tree and its scan chain.
[frozen]
start = "build/pnr/dmc_channel/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_27240_", "_27238_", "_27237_", "_27235_", "_27239_", "u_ring_node.ring_landing$_DFFE_PP_"]
reason = "the removed cells are the released cone of the changed registers, which drives nothing after the change; the new register ring_landing joins the clock tree"

# targets of the ECO, set from its plan (build/eco/plan/dmc_channel.txt, from the
# synthesized netlists alone): the new cells, the released cone at most, no
# cell of the start moved, and every cone net and cone input, each changed
# register's old and new data net, each new register's clock, scan enable
# and scan net, the output net of each released cell, and one kept net in
# five new cells that the router may have to reroute
[[goal]]
figure = "cells_added"
max = 26

[[goal]]
figure = "cells_removed"
max = 24

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 74
