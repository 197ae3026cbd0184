include = ["signoff/dmc_top.limits.toml", "signoff/dmc_top.common.toml"]
design = "designs/dmc_top.json"

[files]
synth = "build/syn/dmc_top/netlist.v"
def = "build/pnr/dmc_top/final.def"
gds = "build/pnr/dmc_top/final.gds"

# the partitions as this layout was built on them
[[macro]]
name = "dmc_port"
lef = "build/pnr/dmc_port/dmc_port.lef"
gds = "build/pnr/dmc_port/final.gds"
lib = { slow = "build/pnr/dmc_port/dmc_port_slow.lib", typical = "build/pnr/dmc_port/dmc_port_typical.lib", fast = "build/pnr/dmc_port/dmc_port_fast.lib" }

[[macro]]
name = "dmc_channel"
lef = "build/pnr/dmc_channel/dmc_channel.lef"
gds = "build/pnr/dmc_channel/final.gds"
lib = { slow = "build/pnr/dmc_channel/dmc_channel_slow.lib", typical = "build/pnr/dmc_channel/dmc_channel_typical.lib", fast = "build/pnr/dmc_channel/dmc_channel_fast.lib" }

[[fault]]
patch = "tests/faults/request_delay.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/same_line_sweep_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/commit_window_old_table.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/activate_spacing_short.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/new_run_late.patch"
fails = "bench"
