include = ["signoff/dmc_port.limits.toml", "signoff/dmc_port.common.toml"]
design = "designs/dmc_port.json"

[files]
synth = "build/syn/dmc_port/netlist.v"
def = "build/pnr/dmc_port/final.def"
gds = "build/pnr/dmc_port/final.gds"
