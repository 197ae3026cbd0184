include = "signoff/dmc_port.limits.toml"
design = "designs/dmc_port.json"

[files]
synth = "build/syn/dmc_port/netlist.v"
def = "build/pnr/dmc_port/final.def"
gds = "build/pnr/dmc_port/final.gds"

# budgets of the partition's ports
[[timing.port]]
name = "host*"
input_ns = [0.0, 0.69]
output_ns = [0.0, 0.695]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "xb*"
input_ns = [0.015, 0.595]
output_ns = [0.0, 0.595]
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
name = "ring_rst"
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
name = "scan_in[2]"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[3]"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[5]"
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
name = "scan_out[2]"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[3]"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[5]"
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
sdc = ["constraints/dmc_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_port.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after the floorplan; the RTL ties scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.u_node.ring_live*", "u_config.u_node.commit_toggle*", "u_config.u_node.ring_tick*"]
reason = "ring node state and the ring-edge marker toward the core side, through dmc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_config.ring_enable*", "u_config.ring_ch_shift*"]
reason = "ring-side registers, sampled into the core-side stage only on the node's stage_load, which follows the synchronized ring-edge marker by three core edges, so at least two core periods after the ring edge that changed them and before the next; commits and reloads alike copy the stage, never the ring side"

# the top's bench, which tests this partition where it stands, also holds the channels' register files
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# reserved request bits, which the interface defines as ignored
[[allow]]
what = "unread_input"
names = [
  "host0_req[25]",
  "host0_req[26]",
  "host0_req[27]",
  "host0_req[28]",
  "host0_req[29]",
  "host0_req[30]",
  "host0_req[31]",
  "host0_req[41]",
  "host0_req[42]",
  "host0_req[43]",
  "host0_req[44]",
  "host0_req[45]",
  "host0_req[46]",
  "host0_req[47]",
  "host0_req[48]",
  "host0_req[49]",
  "host0_req[50]",
  "host0_req[51]",
  "host0_req[52]",
  "host0_req[53]",
  "host0_req[54]",
  "host0_req[55]",
  "host0_req[56]",
  "host0_req[57]",
  "host0_req[58]",
  "host0_req[59]",
  "host0_req[60]",
  "host0_req[61]",
  "host0_req[62]",
  "host0_req[63]",
  "host1_req[25]",
  "host1_req[26]",
  "host1_req[27]",
  "host1_req[28]",
  "host1_req[29]",
  "host1_req[30]",
  "host1_req[31]",
  "host1_req[41]",
  "host1_req[42]",
  "host1_req[43]",
  "host1_req[44]",
  "host1_req[45]",
  "host1_req[46]",
  "host1_req[47]",
  "host1_req[48]",
  "host1_req[49]",
  "host1_req[50]",
  "host1_req[51]",
  "host1_req[52]",
  "host1_req[53]",
  "host1_req[54]",
  "host1_req[55]",
  "host1_req[56]",
  "host1_req[57]",
  "host1_req[58]",
  "host1_req[59]",
  "host1_req[60]",
  "host1_req[61]",
  "host1_req[62]",
  "host1_req[63]",
  "host2_req[25]",
  "host2_req[26]",
  "host2_req[27]",
  "host2_req[28]",
  "host2_req[29]",
  "host2_req[30]",
  "host2_req[31]",
  "host2_req[41]",
  "host2_req[42]",
  "host2_req[43]",
  "host2_req[44]",
  "host2_req[45]",
  "host2_req[46]",
  "host2_req[47]",
  "host2_req[48]",
  "host2_req[49]",
  "host2_req[50]",
  "host2_req[51]",
  "host2_req[52]",
  "host2_req[53]",
  "host2_req[54]",
  "host2_req[55]",
  "host2_req[56]",
  "host2_req[57]",
  "host2_req[58]",
  "host2_req[59]",
  "host2_req[60]",
  "host2_req[61]",
  "host2_req[62]",
  "host2_req[63]",
  "host3_req[25]",
  "host3_req[26]",
  "host3_req[27]",
  "host3_req[28]",
  "host3_req[29]",
  "host3_req[30]",
  "host3_req[31]",
  "host3_req[41]",
  "host3_req[42]",
  "host3_req[43]",
  "host3_req[44]",
  "host3_req[45]",
  "host3_req[46]",
  "host3_req[47]",
  "host3_req[48]",
  "host3_req[49]",
  "host3_req[50]",
  "host3_req[51]",
  "host3_req[52]",
  "host3_req[53]",
  "host3_req[54]",
  "host3_req[55]",
  "host3_req[56]",
  "host3_req[57]",
  "host3_req[58]",
  "host3_req[59]",
  "host3_req[60]",
  "host3_req[61]",
  "host3_req[62]",
  "host3_req[63]",
]
reason = "bits 31 to 25 and 63 to 41 of every host request are reserved and ignored, as the interface specifies"
