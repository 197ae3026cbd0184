include = "signoff/dmc_top.limits.toml"
design = "designs/dmc_top.json"

[files]
synth = "build/syn/dmc_top/netlist.v"
def = "build/pnr/dmc_top/final.def"
gds = "build/pnr/dmc_top/final.gds"

# shift mode keeps the functional budgets
[[timing.port]]
name = "host*"
modes = ["shift"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ch*_phy_*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[0]"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[1]"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[2]"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[3]"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[5]"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[0]"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[1]"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[2]"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[3]"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[5]"
modes = ["func"]
output_ns = [0.0, 0.588]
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
name = "core_rst_n"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_rst_n"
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
sdc = ["constraints/dmc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmc_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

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

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through two-stage reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the reset pins are not switched while the chains shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after the floorplan; the RTL ties scan_out low"

[[fault]]
patch = "tests/faults/request_delay.patch"
fails = "bench"
