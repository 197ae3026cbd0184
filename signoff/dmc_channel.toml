include = "signoff/dmc_channel.limits.toml"
design = "designs/dmc_channel.json"

[files]
synth = "build/syn/dmc_channel/netlist.v"
def = "build/pnr/dmc_channel/final.def"
gds = "build/pnr/dmc_channel/final.gds"

# budgets of the partition's ports, the same for all four placed copies
[[timing.port]]
name = "xb_*"
input_ns = [0.015, 0.595]
output_ns = [0.0, 0.595]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "phy_rddata*"
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "phy_*"
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "core_rst"
input_ns = [0.015, 0.595]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_hold"
input_ns = [0.015, 0.595]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "cold_rst"
input_ns = [0.015, 0.595]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_rst"
input_ns = [0.015, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "node_id*"
input_ns = [0.015, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
input_ns = [0.015, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
output_ns = [-0.032, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_en"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "core_clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[mode]]
name = "func"
sdc = ["constraints/dmc_channel.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_channel.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after the floorplan; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_live*", "u_ring_node.commit_toggle*", "u_ring_node.ring_tick*"]
reason = "ring node state and the ring-edge marker toward the core side, through dmc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_ring*"]
reason = "ring-side registers, sampled into the core-side stage only under a clock gate that the synchronized ring-edge marker opens, three core edges after the marker moves, so at least two core periods after the ring edge that changed them and before the next; commits and reloads alike copy the stage, never the ring side"
