include = "signoff/dmc_top.limits.toml"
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

[[fault]]
patch = "tests/faults/ring_window_old_rule.patch"
fails = "bench"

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
name = "scan_in[6]"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[9]"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[10]"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[11]"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[12]"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_in[13]"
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
name = "scan_out[6]"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[9]"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[10]"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[11]"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[12]"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_out[13]"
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

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through two-stage reset synchronizers; the synchronizer outputs ring_rst_early and core_rst_early reach no register but the plain one behind each, and gate ring_out_ready, ring_out_valid and hostN_ready without a register, bounded to one period of their clock"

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

# feed points on the bump pads: the M9 straps under each pad, VDD and VSS in a
# checkerboard at a 40 um pitch, as flow/dmc_top/pdn.tcl writes them to
# build/pnr/dmc_top/power_sources.toml for this outline
[power]
sources.VDD = [["M9", 27.000, 25.460], ["M9", 27.000, 27.460], ["M9", 27.000, 29.460], ["M9", 27.000, 31.460], ["M9", 27.000, 33.460], ["M9", 27.000, 35.460], ["M9", 27.000, 37.460], ["M9", 27.000, 39.460], ["M9", 27.000, 41.460], ["M9", 17.000, 25.460], ["M9", 17.000, 27.460], ["M9", 17.000, 29.460], ["M9", 17.000, 31.460], ["M9", 17.000, 33.460], ["M9", 17.000, 35.460], ["M9", 17.000, 37.460], ["M9", 17.000, 39.460], ["M9", 17.000, 41.460], ["M9", 67.000, 65.460], ["M9", 67.000, 67.460], ["M9", 67.000, 69.460], ["M9", 67.000, 71.460], ["M9", 67.000, 73.460], ["M9", 67.000, 75.460], ["M9", 67.000, 77.460], ["M9", 67.000, 79.460], ["M9", 67.000, 81.460], ["M9", 57.000, 65.460], ["M9", 57.000, 67.460], ["M9", 57.000, 69.460], ["M9", 57.000, 71.460], ["M9", 57.000, 73.460], ["M9", 57.000, 75.460], ["M9", 57.000, 77.460], ["M9", 57.000, 79.460], ["M9", 57.000, 81.460], ["M9", 107.000, 25.460], ["M9", 107.000, 27.460], ["M9", 107.000, 29.460], ["M9", 107.000, 31.460], ["M9", 107.000, 33.460], ["M9", 107.000, 35.460], ["M9", 107.000, 37.460], ["M9", 107.000, 39.460], ["M9", 107.000, 41.460], ["M9", 97.000, 25.460], ["M9", 97.000, 27.460], ["M9", 97.000, 29.460], ["M9", 97.000, 31.460], ["M9", 97.000, 33.460], ["M9", 97.000, 35.460], ["M9", 97.000, 37.460], ["M9", 97.000, 39.460], ["M9", 97.000, 41.460], ["M9", 147.000, 65.460], ["M9", 147.000, 67.460], ["M9", 147.000, 69.460], ["M9", 147.000, 71.460], ["M9", 147.000, 73.460], ["M9", 147.000, 75.460], ["M9", 147.000, 77.460], ["M9", 147.000, 79.460], ["M9", 147.000, 81.460], ["M9", 137.000, 65.460], ["M9", 137.000, 67.460], ["M9", 137.000, 69.460], ["M9", 137.000, 71.460], ["M9", 137.000, 73.460], ["M9", 137.000, 75.460], ["M9", 137.000, 77.460], ["M9", 137.000, 79.460], ["M9", 137.000, 81.460], ["M9", 187.000, 25.460], ["M9", 187.000, 27.460], ["M9", 187.000, 29.460], ["M9", 187.000, 31.460], ["M9", 187.000, 33.460], ["M9", 187.000, 35.460], ["M9", 187.000, 37.460], ["M9", 187.000, 39.460], ["M9", 187.000, 41.460], ["M9", 177.000, 25.460], ["M9", 177.000, 27.460], ["M9", 177.000, 29.460], ["M9", 177.000, 31.460], ["M9", 177.000, 33.460], ["M9", 177.000, 35.460], ["M9", 177.000, 37.460], ["M9", 177.000, 39.460], ["M9", 177.000, 41.460], ["M9", 227.000, 65.460], ["M9", 227.000, 67.460], ["M9", 227.000, 69.460], ["M9", 227.000, 71.460], ["M9", 227.000, 73.460], ["M9", 227.000, 75.460], ["M9", 227.000, 77.460], ["M9", 227.000, 79.460], ["M9", 227.000, 81.460], ["M9", 217.000, 65.460], ["M9", 217.000, 67.460], ["M9", 217.000, 69.460], ["M9", 217.000, 71.460], ["M9", 217.000, 73.460], ["M9", 217.000, 75.460], ["M9", 217.000, 77.460], ["M9", 217.000, 79.460], ["M9", 217.000, 81.460], ["M9", 267.000, 25.460], ["M9", 267.000, 27.460], ["M9", 267.000, 29.460], ["M9", 267.000, 31.460], ["M9", 267.000, 33.460], ["M9", 267.000, 35.460], ["M9", 267.000, 37.460], ["M9", 267.000, 39.460], ["M9", 267.000, 41.460], ["M9", 257.000, 25.460], ["M9", 257.000, 27.460], ["M9", 257.000, 29.460], ["M9", 257.000, 31.460], ["M9", 257.000, 33.460], ["M9", 257.000, 35.460], ["M9", 257.000, 37.460], ["M9", 257.000, 39.460], ["M9", 257.000, 41.460], ["M9", 307.000, 65.460], ["M9", 307.000, 67.460], ["M9", 307.000, 69.460], ["M9", 307.000, 71.460], ["M9", 307.000, 73.460], ["M9", 307.000, 75.460], ["M9", 307.000, 77.460], ["M9", 307.000, 79.460], ["M9", 307.000, 81.460], ["M9", 297.000, 65.460], ["M9", 297.000, 67.460], ["M9", 297.000, 69.460], ["M9", 297.000, 71.460], ["M9", 297.000, 73.460], ["M9", 297.000, 75.460], ["M9", 297.000, 77.460], ["M9", 297.000, 79.460], ["M9", 297.000, 81.460], ["M9", 347.000, 25.460], ["M9", 347.000, 27.460], ["M9", 347.000, 29.460], ["M9", 347.000, 31.460], ["M9", 347.000, 33.460], ["M9", 347.000, 35.460], ["M9", 347.000, 37.460], ["M9", 347.000, 39.460], ["M9", 347.000, 41.460], ["M9", 337.000, 25.460], ["M9", 337.000, 27.460], ["M9", 337.000, 29.460], ["M9", 337.000, 31.460], ["M9", 337.000, 33.460], ["M9", 337.000, 35.460], ["M9", 337.000, 37.460], ["M9", 337.000, 39.460], ["M9", 337.000, 41.460], ["M9", 387.000, 65.460], ["M9", 387.000, 67.460], ["M9", 387.000, 69.460], ["M9", 387.000, 71.460], ["M9", 387.000, 73.460], ["M9", 387.000, 75.460], ["M9", 387.000, 77.460], ["M9", 387.000, 79.460], ["M9", 387.000, 81.460], ["M9", 377.000, 65.460], ["M9", 377.000, 67.460], ["M9", 377.000, 69.460], ["M9", 377.000, 71.460], ["M9", 377.000, 73.460], ["M9", 377.000, 75.460], ["M9", 377.000, 77.460], ["M9", 377.000, 79.460], ["M9", 377.000, 81.460], ["M9", 427.000, 25.460], ["M9", 427.000, 27.460], ["M9", 427.000, 29.460], ["M9", 427.000, 31.460], ["M9", 427.000, 33.460], ["M9", 427.000, 35.460], ["M9", 427.000, 37.460], ["M9", 427.000, 39.460], ["M9", 427.000, 41.460], ["M9", 417.000, 25.460], ["M9", 417.000, 27.460], ["M9", 417.000, 29.460], ["M9", 417.000, 31.460], ["M9", 417.000, 33.460], ["M9", 417.000, 35.460], ["M9", 417.000, 37.460], ["M9", 417.000, 39.460], ["M9", 417.000, 41.460], ["M9", 467.000, 65.460], ["M9", 467.000, 67.460], ["M9", 467.000, 69.460], ["M9", 467.000, 71.460], ["M9", 467.000, 73.460], ["M9", 467.000, 75.460], ["M9", 467.000, 77.460], ["M9", 467.000, 79.460], ["M9", 467.000, 81.460], ["M9", 457.000, 65.460], ["M9", 457.000, 67.460], ["M9", 457.000, 69.460], ["M9", 457.000, 71.460], ["M9", 457.000, 73.460], ["M9", 457.000, 75.460], ["M9", 457.000, 77.460], ["M9", 457.000, 79.460], ["M9", 457.000, 81.460], ["M9", 507.000, 25.460], ["M9", 507.000, 27.460], ["M9", 507.000, 29.460], ["M9", 507.000, 31.460], ["M9", 507.000, 33.460], ["M9", 507.000, 35.460], ["M9", 507.000, 37.460], ["M9", 507.000, 39.460], ["M9", 507.000, 41.460], ["M9", 497.000, 25.460], ["M9", 497.000, 27.460], ["M9", 497.000, 29.460], ["M9", 497.000, 31.460], ["M9", 497.000, 33.460], ["M9", 497.000, 35.460], ["M9", 497.000, 37.460], ["M9", 497.000, 39.460], ["M9", 497.000, 41.460], ["M9", 547.000, 65.460], ["M9", 547.000, 67.460], ["M9", 547.000, 69.460], ["M9", 547.000, 71.460], ["M9", 547.000, 73.460], ["M9", 547.000, 75.460], ["M9", 547.000, 77.460], ["M9", 547.000, 79.460], ["M9", 547.000, 81.460], ["M9", 537.000, 65.460], ["M9", 537.000, 67.460], ["M9", 537.000, 69.460], ["M9", 537.000, 71.460], ["M9", 537.000, 73.460], ["M9", 537.000, 75.460], ["M9", 537.000, 77.460], ["M9", 537.000, 79.460], ["M9", 537.000, 81.460], ["M9", 587.000, 25.460], ["M9", 587.000, 27.460], ["M9", 587.000, 29.460], ["M9", 587.000, 31.460], ["M9", 587.000, 33.460], ["M9", 587.000, 35.460], ["M9", 587.000, 37.460], ["M9", 587.000, 39.460], ["M9", 587.000, 41.460], ["M9", 577.000, 25.460], ["M9", 577.000, 27.460], ["M9", 577.000, 29.460], ["M9", 577.000, 31.460], ["M9", 577.000, 33.460], ["M9", 577.000, 35.460], ["M9", 577.000, 37.460], ["M9", 577.000, 39.460], ["M9", 577.000, 41.460]]
sources.VSS = [["M9", 32.000, 65.460], ["M9", 32.000, 67.460], ["M9", 32.000, 69.460], ["M9", 32.000, 71.460], ["M9", 32.000, 73.460], ["M9", 32.000, 75.460], ["M9", 32.000, 77.460], ["M9", 32.000, 79.460], ["M9", 32.000, 81.460], ["M9", 22.000, 65.460], ["M9", 22.000, 67.460], ["M9", 22.000, 69.460], ["M9", 22.000, 71.460], ["M9", 22.000, 73.460], ["M9", 22.000, 75.460], ["M9", 22.000, 77.460], ["M9", 22.000, 79.460], ["M9", 22.000, 81.460], ["M9", 72.000, 25.460], ["M9", 72.000, 27.460], ["M9", 72.000, 29.460], ["M9", 72.000, 31.460], ["M9", 72.000, 33.460], ["M9", 72.000, 35.460], ["M9", 72.000, 37.460], ["M9", 72.000, 39.460], ["M9", 72.000, 41.460], ["M9", 62.000, 25.460], ["M9", 62.000, 27.460], ["M9", 62.000, 29.460], ["M9", 62.000, 31.460], ["M9", 62.000, 33.460], ["M9", 62.000, 35.460], ["M9", 62.000, 37.460], ["M9", 62.000, 39.460], ["M9", 62.000, 41.460], ["M9", 112.000, 65.460], ["M9", 112.000, 67.460], ["M9", 112.000, 69.460], ["M9", 112.000, 71.460], ["M9", 112.000, 73.460], ["M9", 112.000, 75.460], ["M9", 112.000, 77.460], ["M9", 112.000, 79.460], ["M9", 112.000, 81.460], ["M9", 102.000, 65.460], ["M9", 102.000, 67.460], ["M9", 102.000, 69.460], ["M9", 102.000, 71.460], ["M9", 102.000, 73.460], ["M9", 102.000, 75.460], ["M9", 102.000, 77.460], ["M9", 102.000, 79.460], ["M9", 102.000, 81.460], ["M9", 152.000, 25.460], ["M9", 152.000, 27.460], ["M9", 152.000, 29.460], ["M9", 152.000, 31.460], ["M9", 152.000, 33.460], ["M9", 152.000, 35.460], ["M9", 152.000, 37.460], ["M9", 152.000, 39.460], ["M9", 152.000, 41.460], ["M9", 142.000, 25.460], ["M9", 142.000, 27.460], ["M9", 142.000, 29.460], ["M9", 142.000, 31.460], ["M9", 142.000, 33.460], ["M9", 142.000, 35.460], ["M9", 142.000, 37.460], ["M9", 142.000, 39.460], ["M9", 142.000, 41.460], ["M9", 192.000, 65.460], ["M9", 192.000, 67.460], ["M9", 192.000, 69.460], ["M9", 192.000, 71.460], ["M9", 192.000, 73.460], ["M9", 192.000, 75.460], ["M9", 192.000, 77.460], ["M9", 192.000, 79.460], ["M9", 192.000, 81.460], ["M9", 182.000, 65.460], ["M9", 182.000, 67.460], ["M9", 182.000, 69.460], ["M9", 182.000, 71.460], ["M9", 182.000, 73.460], ["M9", 182.000, 75.460], ["M9", 182.000, 77.460], ["M9", 182.000, 79.460], ["M9", 182.000, 81.460], ["M9", 232.000, 25.460], ["M9", 232.000, 27.460], ["M9", 232.000, 29.460], ["M9", 232.000, 31.460], ["M9", 232.000, 33.460], ["M9", 232.000, 35.460], ["M9", 232.000, 37.460], ["M9", 232.000, 39.460], ["M9", 232.000, 41.460], ["M9", 222.000, 25.460], ["M9", 222.000, 27.460], ["M9", 222.000, 29.460], ["M9", 222.000, 31.460], ["M9", 222.000, 33.460], ["M9", 222.000, 35.460], ["M9", 222.000, 37.460], ["M9", 222.000, 39.460], ["M9", 222.000, 41.460], ["M9", 272.000, 65.460], ["M9", 272.000, 67.460], ["M9", 272.000, 69.460], ["M9", 272.000, 71.460], ["M9", 272.000, 73.460], ["M9", 272.000, 75.460], ["M9", 272.000, 77.460], ["M9", 272.000, 79.460], ["M9", 272.000, 81.460], ["M9", 262.000, 65.460], ["M9", 262.000, 67.460], ["M9", 262.000, 69.460], ["M9", 262.000, 71.460], ["M9", 262.000, 73.460], ["M9", 262.000, 75.460], ["M9", 262.000, 77.460], ["M9", 262.000, 79.460], ["M9", 262.000, 81.460], ["M9", 312.000, 25.460], ["M9", 312.000, 27.460], ["M9", 312.000, 29.460], ["M9", 312.000, 31.460], ["M9", 312.000, 33.460], ["M9", 312.000, 35.460], ["M9", 312.000, 37.460], ["M9", 312.000, 39.460], ["M9", 312.000, 41.460], ["M9", 302.000, 25.460], ["M9", 302.000, 27.460], ["M9", 302.000, 29.460], ["M9", 302.000, 31.460], ["M9", 302.000, 33.460], ["M9", 302.000, 35.460], ["M9", 302.000, 37.460], ["M9", 302.000, 39.460], ["M9", 302.000, 41.460], ["M9", 352.000, 65.460], ["M9", 352.000, 67.460], ["M9", 352.000, 69.460], ["M9", 352.000, 71.460], ["M9", 352.000, 73.460], ["M9", 352.000, 75.460], ["M9", 352.000, 77.460], ["M9", 352.000, 79.460], ["M9", 352.000, 81.460], ["M9", 342.000, 65.460], ["M9", 342.000, 67.460], ["M9", 342.000, 69.460], ["M9", 342.000, 71.460], ["M9", 342.000, 73.460], ["M9", 342.000, 75.460], ["M9", 342.000, 77.460], ["M9", 342.000, 79.460], ["M9", 342.000, 81.460], ["M9", 392.000, 25.460], ["M9", 392.000, 27.460], ["M9", 392.000, 29.460], ["M9", 392.000, 31.460], ["M9", 392.000, 33.460], ["M9", 392.000, 35.460], ["M9", 392.000, 37.460], ["M9", 392.000, 39.460], ["M9", 392.000, 41.460], ["M9", 382.000, 25.460], ["M9", 382.000, 27.460], ["M9", 382.000, 29.460], ["M9", 382.000, 31.460], ["M9", 382.000, 33.460], ["M9", 382.000, 35.460], ["M9", 382.000, 37.460], ["M9", 382.000, 39.460], ["M9", 382.000, 41.460], ["M9", 432.000, 65.460], ["M9", 432.000, 67.460], ["M9", 432.000, 69.460], ["M9", 432.000, 71.460], ["M9", 432.000, 73.460], ["M9", 432.000, 75.460], ["M9", 432.000, 77.460], ["M9", 432.000, 79.460], ["M9", 432.000, 81.460], ["M9", 422.000, 65.460], ["M9", 422.000, 67.460], ["M9", 422.000, 69.460], ["M9", 422.000, 71.460], ["M9", 422.000, 73.460], ["M9", 422.000, 75.460], ["M9", 422.000, 77.460], ["M9", 422.000, 79.460], ["M9", 422.000, 81.460], ["M9", 472.000, 25.460], ["M9", 472.000, 27.460], ["M9", 472.000, 29.460], ["M9", 472.000, 31.460], ["M9", 472.000, 33.460], ["M9", 472.000, 35.460], ["M9", 472.000, 37.460], ["M9", 472.000, 39.460], ["M9", 472.000, 41.460], ["M9", 462.000, 25.460], ["M9", 462.000, 27.460], ["M9", 462.000, 29.460], ["M9", 462.000, 31.460], ["M9", 462.000, 33.460], ["M9", 462.000, 35.460], ["M9", 462.000, 37.460], ["M9", 462.000, 39.460], ["M9", 462.000, 41.460], ["M9", 512.000, 65.460], ["M9", 512.000, 67.460], ["M9", 512.000, 69.460], ["M9", 512.000, 71.460], ["M9", 512.000, 73.460], ["M9", 512.000, 75.460], ["M9", 512.000, 77.460], ["M9", 512.000, 79.460], ["M9", 512.000, 81.460], ["M9", 502.000, 65.460], ["M9", 502.000, 67.460], ["M9", 502.000, 69.460], ["M9", 502.000, 71.460], ["M9", 502.000, 73.460], ["M9", 502.000, 75.460], ["M9", 502.000, 77.460], ["M9", 502.000, 79.460], ["M9", 502.000, 81.460], ["M9", 552.000, 25.460], ["M9", 552.000, 27.460], ["M9", 552.000, 29.460], ["M9", 552.000, 31.460], ["M9", 552.000, 33.460], ["M9", 552.000, 35.460], ["M9", 552.000, 37.460], ["M9", 552.000, 39.460], ["M9", 552.000, 41.460], ["M9", 542.000, 25.460], ["M9", 542.000, 27.460], ["M9", 542.000, 29.460], ["M9", 542.000, 31.460], ["M9", 542.000, 33.460], ["M9", 542.000, 35.460], ["M9", 542.000, 37.460], ["M9", 542.000, 39.460], ["M9", 542.000, 41.460], ["M9", 592.000, 65.460], ["M9", 592.000, 67.460], ["M9", 592.000, 69.460], ["M9", 592.000, 71.460], ["M9", 592.000, 73.460], ["M9", 592.000, 75.460], ["M9", 592.000, 77.460], ["M9", 592.000, 79.460], ["M9", 592.000, 81.460], ["M9", 582.000, 65.460], ["M9", 582.000, 67.460], ["M9", 582.000, 69.460], ["M9", 582.000, 71.460], ["M9", 582.000, 73.460], ["M9", 582.000, 75.460], ["M9", 582.000, 77.460], ["M9", 582.000, 79.460], ["M9", 582.000, 81.460]]
