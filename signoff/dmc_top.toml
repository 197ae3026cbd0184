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
name = "scan_in[6]"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[9]"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[10]"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[11]"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[12]"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[13]"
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
name = "scan_out[6]"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[9]"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[10]"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[11]"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[12]"
modes = ["func"]
output_ns = [0.0, 0.588]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[13]"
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
hold = { scan_en = 0, "u_port/scan_in*" = 0, "u_ch0/scan_in*" = 0, "u_ch1/scan_in*" = 0, "u_ch2/scan_in*" = 0, "u_ch3/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops and the chains are stitched after the floorplan; the RTL ties scan_out low"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "in func scan_en holds every scan input unselected, so what scan_in carries reaches no register; the partitions' chains start at their scan_in pins"

[[fault]]
patch = "tests/faults/request_delay.patch"
fails = "bench"

# feed points on the bump pads: the M9 straps under each pad, VDD and VSS in a
# checkerboard at a 40 um pitch, as flow/dmc_top/pdn.tcl writes them to
# build/pnr/dmc_top/power_sources.toml for this outline
[power]
sources.VDD = [["M9", 37.000, 31.940], ["M9", 37.000, 33.940], ["M9", 37.000, 35.940], ["M9", 37.000, 37.940], ["M9", 37.000, 39.940], ["M9", 37.000, 41.940], ["M9", 37.000, 43.940], ["M9", 37.000, 45.940], ["M9", 37.000, 47.940], ["M9", 27.000, 31.940], ["M9", 27.000, 33.940], ["M9", 27.000, 35.940], ["M9", 27.000, 37.940], ["M9", 27.000, 39.940], ["M9", 27.000, 41.940], ["M9", 27.000, 43.940], ["M9", 27.000, 45.940], ["M9", 27.000, 47.940], ["M9", 77.000, 71.940], ["M9", 77.000, 73.940], ["M9", 77.000, 75.940], ["M9", 77.000, 77.940], ["M9", 77.000, 79.940], ["M9", 77.000, 81.940], ["M9", 77.000, 83.940], ["M9", 77.000, 85.940], ["M9", 77.000, 87.940], ["M9", 67.000, 71.940], ["M9", 67.000, 73.940], ["M9", 67.000, 75.940], ["M9", 67.000, 77.940], ["M9", 67.000, 79.940], ["M9", 67.000, 81.940], ["M9", 67.000, 83.940], ["M9", 67.000, 85.940], ["M9", 67.000, 87.940], ["M9", 117.000, 31.940], ["M9", 117.000, 33.940], ["M9", 117.000, 35.940], ["M9", 117.000, 37.940], ["M9", 117.000, 39.940], ["M9", 117.000, 41.940], ["M9", 117.000, 43.940], ["M9", 117.000, 45.940], ["M9", 117.000, 47.940], ["M9", 107.000, 31.940], ["M9", 107.000, 33.940], ["M9", 107.000, 35.940], ["M9", 107.000, 37.940], ["M9", 107.000, 39.940], ["M9", 107.000, 41.940], ["M9", 107.000, 43.940], ["M9", 107.000, 45.940], ["M9", 107.000, 47.940], ["M9", 157.000, 71.940], ["M9", 157.000, 73.940], ["M9", 157.000, 75.940], ["M9", 157.000, 77.940], ["M9", 157.000, 79.940], ["M9", 157.000, 81.940], ["M9", 157.000, 83.940], ["M9", 157.000, 85.940], ["M9", 157.000, 87.940], ["M9", 147.000, 71.940], ["M9", 147.000, 73.940], ["M9", 147.000, 75.940], ["M9", 147.000, 77.940], ["M9", 147.000, 79.940], ["M9", 147.000, 81.940], ["M9", 147.000, 83.940], ["M9", 147.000, 85.940], ["M9", 147.000, 87.940], ["M9", 197.000, 31.940], ["M9", 197.000, 33.940], ["M9", 197.000, 35.940], ["M9", 197.000, 37.940], ["M9", 197.000, 39.940], ["M9", 197.000, 41.940], ["M9", 197.000, 43.940], ["M9", 197.000, 45.940], ["M9", 197.000, 47.940], ["M9", 187.000, 31.940], ["M9", 187.000, 33.940], ["M9", 187.000, 35.940], ["M9", 187.000, 37.940], ["M9", 187.000, 39.940], ["M9", 187.000, 41.940], ["M9", 187.000, 43.940], ["M9", 187.000, 45.940], ["M9", 187.000, 47.940], ["M9", 237.000, 71.940], ["M9", 237.000, 73.940], ["M9", 237.000, 75.940], ["M9", 237.000, 77.940], ["M9", 237.000, 79.940], ["M9", 237.000, 81.940], ["M9", 237.000, 83.940], ["M9", 237.000, 85.940], ["M9", 237.000, 87.940], ["M9", 227.000, 71.940], ["M9", 227.000, 73.940], ["M9", 227.000, 75.940], ["M9", 227.000, 77.940], ["M9", 227.000, 79.940], ["M9", 227.000, 81.940], ["M9", 227.000, 83.940], ["M9", 227.000, 85.940], ["M9", 227.000, 87.940], ["M9", 277.000, 31.940], ["M9", 277.000, 33.940], ["M9", 277.000, 35.940], ["M9", 277.000, 37.940], ["M9", 277.000, 39.940], ["M9", 277.000, 41.940], ["M9", 277.000, 43.940], ["M9", 277.000, 45.940], ["M9", 277.000, 47.940], ["M9", 267.000, 31.940], ["M9", 267.000, 33.940], ["M9", 267.000, 35.940], ["M9", 267.000, 37.940], ["M9", 267.000, 39.940], ["M9", 267.000, 41.940], ["M9", 267.000, 43.940], ["M9", 267.000, 45.940], ["M9", 267.000, 47.940], ["M9", 317.000, 71.940], ["M9", 317.000, 73.940], ["M9", 317.000, 75.940], ["M9", 317.000, 77.940], ["M9", 317.000, 79.940], ["M9", 317.000, 81.940], ["M9", 317.000, 83.940], ["M9", 317.000, 85.940], ["M9", 317.000, 87.940], ["M9", 307.000, 71.940], ["M9", 307.000, 73.940], ["M9", 307.000, 75.940], ["M9", 307.000, 77.940], ["M9", 307.000, 79.940], ["M9", 307.000, 81.940], ["M9", 307.000, 83.940], ["M9", 307.000, 85.940], ["M9", 307.000, 87.940], ["M9", 357.000, 31.940], ["M9", 357.000, 33.940], ["M9", 357.000, 35.940], ["M9", 357.000, 37.940], ["M9", 357.000, 39.940], ["M9", 357.000, 41.940], ["M9", 357.000, 43.940], ["M9", 357.000, 45.940], ["M9", 357.000, 47.940], ["M9", 347.000, 31.940], ["M9", 347.000, 33.940], ["M9", 347.000, 35.940], ["M9", 347.000, 37.940], ["M9", 347.000, 39.940], ["M9", 347.000, 41.940], ["M9", 347.000, 43.940], ["M9", 347.000, 45.940], ["M9", 347.000, 47.940], ["M9", 397.000, 71.940], ["M9", 397.000, 73.940], ["M9", 397.000, 75.940], ["M9", 397.000, 77.940], ["M9", 397.000, 79.940], ["M9", 397.000, 81.940], ["M9", 397.000, 83.940], ["M9", 397.000, 85.940], ["M9", 397.000, 87.940], ["M9", 387.000, 71.940], ["M9", 387.000, 73.940], ["M9", 387.000, 75.940], ["M9", 387.000, 77.940], ["M9", 387.000, 79.940], ["M9", 387.000, 81.940], ["M9", 387.000, 83.940], ["M9", 387.000, 85.940], ["M9", 387.000, 87.940], ["M9", 437.000, 31.940], ["M9", 437.000, 33.940], ["M9", 437.000, 35.940], ["M9", 437.000, 37.940], ["M9", 437.000, 39.940], ["M9", 437.000, 41.940], ["M9", 437.000, 43.940], ["M9", 437.000, 45.940], ["M9", 437.000, 47.940], ["M9", 427.000, 31.940], ["M9", 427.000, 33.940], ["M9", 427.000, 35.940], ["M9", 427.000, 37.940], ["M9", 427.000, 39.940], ["M9", 427.000, 41.940], ["M9", 427.000, 43.940], ["M9", 427.000, 45.940], ["M9", 427.000, 47.940], ["M9", 477.000, 71.940], ["M9", 477.000, 73.940], ["M9", 477.000, 75.940], ["M9", 477.000, 77.940], ["M9", 477.000, 79.940], ["M9", 477.000, 81.940], ["M9", 477.000, 83.940], ["M9", 477.000, 85.940], ["M9", 477.000, 87.940], ["M9", 467.000, 71.940], ["M9", 467.000, 73.940], ["M9", 467.000, 75.940], ["M9", 467.000, 77.940], ["M9", 467.000, 79.940], ["M9", 467.000, 81.940], ["M9", 467.000, 83.940], ["M9", 467.000, 85.940], ["M9", 467.000, 87.940], ["M9", 517.000, 31.940], ["M9", 517.000, 33.940], ["M9", 517.000, 35.940], ["M9", 517.000, 37.940], ["M9", 517.000, 39.940], ["M9", 517.000, 41.940], ["M9", 517.000, 43.940], ["M9", 517.000, 45.940], ["M9", 517.000, 47.940], ["M9", 507.000, 31.940], ["M9", 507.000, 33.940], ["M9", 507.000, 35.940], ["M9", 507.000, 37.940], ["M9", 507.000, 39.940], ["M9", 507.000, 41.940], ["M9", 507.000, 43.940], ["M9", 507.000, 45.940], ["M9", 507.000, 47.940], ["M9", 557.000, 71.940], ["M9", 557.000, 73.940], ["M9", 557.000, 75.940], ["M9", 557.000, 77.940], ["M9", 557.000, 79.940], ["M9", 557.000, 81.940], ["M9", 557.000, 83.940], ["M9", 557.000, 85.940], ["M9", 557.000, 87.940], ["M9", 547.000, 71.940], ["M9", 547.000, 73.940], ["M9", 547.000, 75.940], ["M9", 547.000, 77.940], ["M9", 547.000, 79.940], ["M9", 547.000, 81.940], ["M9", 547.000, 83.940], ["M9", 547.000, 85.940], ["M9", 547.000, 87.940], ["M9", 597.000, 31.940], ["M9", 597.000, 33.940], ["M9", 597.000, 35.940], ["M9", 597.000, 37.940], ["M9", 597.000, 39.940], ["M9", 597.000, 41.940], ["M9", 597.000, 43.940], ["M9", 597.000, 45.940], ["M9", 597.000, 47.940], ["M9", 587.000, 31.940], ["M9", 587.000, 33.940], ["M9", 587.000, 35.940], ["M9", 587.000, 37.940], ["M9", 587.000, 39.940], ["M9", 587.000, 41.940], ["M9", 587.000, 43.940], ["M9", 587.000, 45.940], ["M9", 587.000, 47.940], ["M9", 637.000, 71.940], ["M9", 637.000, 73.940], ["M9", 637.000, 75.940], ["M9", 637.000, 77.940], ["M9", 637.000, 79.940], ["M9", 637.000, 81.940], ["M9", 637.000, 83.940], ["M9", 637.000, 85.940], ["M9", 637.000, 87.940], ["M9", 627.000, 71.940], ["M9", 627.000, 73.940], ["M9", 627.000, 75.940], ["M9", 627.000, 77.940], ["M9", 627.000, 79.940], ["M9", 627.000, 81.940], ["M9", 627.000, 83.940], ["M9", 627.000, 85.940], ["M9", 627.000, 87.940]]
sources.VSS = [["M9", 32.000, 71.940], ["M9", 32.000, 73.940], ["M9", 32.000, 75.940], ["M9", 32.000, 77.940], ["M9", 32.000, 79.940], ["M9", 32.000, 81.940], ["M9", 32.000, 83.940], ["M9", 32.000, 85.940], ["M9", 32.000, 87.940], ["M9", 72.000, 31.940], ["M9", 72.000, 33.940], ["M9", 72.000, 35.940], ["M9", 72.000, 37.940], ["M9", 72.000, 39.940], ["M9", 72.000, 41.940], ["M9", 72.000, 43.940], ["M9", 72.000, 45.940], ["M9", 72.000, 47.940], ["M9", 112.000, 71.940], ["M9", 112.000, 73.940], ["M9", 112.000, 75.940], ["M9", 112.000, 77.940], ["M9", 112.000, 79.940], ["M9", 112.000, 81.940], ["M9", 112.000, 83.940], ["M9", 112.000, 85.940], ["M9", 112.000, 87.940], ["M9", 152.000, 31.940], ["M9", 152.000, 33.940], ["M9", 152.000, 35.940], ["M9", 152.000, 37.940], ["M9", 152.000, 39.940], ["M9", 152.000, 41.940], ["M9", 152.000, 43.940], ["M9", 152.000, 45.940], ["M9", 152.000, 47.940], ["M9", 192.000, 71.940], ["M9", 192.000, 73.940], ["M9", 192.000, 75.940], ["M9", 192.000, 77.940], ["M9", 192.000, 79.940], ["M9", 192.000, 81.940], ["M9", 192.000, 83.940], ["M9", 192.000, 85.940], ["M9", 192.000, 87.940], ["M9", 232.000, 31.940], ["M9", 232.000, 33.940], ["M9", 232.000, 35.940], ["M9", 232.000, 37.940], ["M9", 232.000, 39.940], ["M9", 232.000, 41.940], ["M9", 232.000, 43.940], ["M9", 232.000, 45.940], ["M9", 232.000, 47.940], ["M9", 272.000, 71.940], ["M9", 272.000, 73.940], ["M9", 272.000, 75.940], ["M9", 272.000, 77.940], ["M9", 272.000, 79.940], ["M9", 272.000, 81.940], ["M9", 272.000, 83.940], ["M9", 272.000, 85.940], ["M9", 272.000, 87.940], ["M9", 312.000, 31.940], ["M9", 312.000, 33.940], ["M9", 312.000, 35.940], ["M9", 312.000, 37.940], ["M9", 312.000, 39.940], ["M9", 312.000, 41.940], ["M9", 312.000, 43.940], ["M9", 312.000, 45.940], ["M9", 312.000, 47.940], ["M9", 352.000, 71.940], ["M9", 352.000, 73.940], ["M9", 352.000, 75.940], ["M9", 352.000, 77.940], ["M9", 352.000, 79.940], ["M9", 352.000, 81.940], ["M9", 352.000, 83.940], ["M9", 352.000, 85.940], ["M9", 352.000, 87.940], ["M9", 392.000, 31.940], ["M9", 392.000, 33.940], ["M9", 392.000, 35.940], ["M9", 392.000, 37.940], ["M9", 392.000, 39.940], ["M9", 392.000, 41.940], ["M9", 392.000, 43.940], ["M9", 392.000, 45.940], ["M9", 392.000, 47.940], ["M9", 432.000, 71.940], ["M9", 432.000, 73.940], ["M9", 432.000, 75.940], ["M9", 432.000, 77.940], ["M9", 432.000, 79.940], ["M9", 432.000, 81.940], ["M9", 432.000, 83.940], ["M9", 432.000, 85.940], ["M9", 432.000, 87.940], ["M9", 472.000, 31.940], ["M9", 472.000, 33.940], ["M9", 472.000, 35.940], ["M9", 472.000, 37.940], ["M9", 472.000, 39.940], ["M9", 472.000, 41.940], ["M9", 472.000, 43.940], ["M9", 472.000, 45.940], ["M9", 472.000, 47.940], ["M9", 512.000, 71.940], ["M9", 512.000, 73.940], ["M9", 512.000, 75.940], ["M9", 512.000, 77.940], ["M9", 512.000, 79.940], ["M9", 512.000, 81.940], ["M9", 512.000, 83.940], ["M9", 512.000, 85.940], ["M9", 512.000, 87.940], ["M9", 552.000, 31.940], ["M9", 552.000, 33.940], ["M9", 552.000, 35.940], ["M9", 552.000, 37.940], ["M9", 552.000, 39.940], ["M9", 552.000, 41.940], ["M9", 552.000, 43.940], ["M9", 552.000, 45.940], ["M9", 552.000, 47.940], ["M9", 592.000, 71.940], ["M9", 592.000, 73.940], ["M9", 592.000, 75.940], ["M9", 592.000, 77.940], ["M9", 592.000, 79.940], ["M9", 592.000, 81.940], ["M9", 592.000, 83.940], ["M9", 592.000, 85.940], ["M9", 592.000, 87.940], ["M9", 632.000, 31.940], ["M9", 632.000, 33.940], ["M9", 632.000, 35.940], ["M9", 632.000, 37.940], ["M9", 632.000, 39.940], ["M9", 632.000, 41.940], ["M9", 632.000, 43.940], ["M9", 632.000, 45.940], ["M9", 632.000, 47.940]]
