# mode, func unless sign-off names another
set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
set core_period [dict get {func 1000 shift 10000} $mode]
set ring_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the register files have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# scan enable is held low in func and high in shift
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# link to the port partition
# The least external delay of an input driven from a register of the top or
# of another partition is that register's clock-to-output and the top's wire
# at FF, less the skew between the trees.
set link_budget 595
set link_least 15
set link_in [get_ports {xb_req_valid xb_req[*] xb_wdata_valid xb_wdata[*] xb_rsp_credit}]
set link_out [get_ports {xb_rsp_valid xb_rsp_data[*] xb_rsp_tag[*] xb_rsp_beat[*] xb_rsp_port[*] xb_req_credit xb_wb_credit xb_ready}]
set_input_delay {*}$core -max $link_budget $link_in
set_input_delay {*}$core -min $link_least $link_in
set_output_delay {*}$core -max $link_budget $link_out
set_output_delay {*}$core -min 0 $link_out

# resets from the reset pipeline stations
set resets_core [get_ports {core_rst cold_rst ring_hold}]
set_input_delay {*}$core -max $link_budget $resets_core
set_input_delay {*}$core -min $link_least $resets_core
set_input_delay {*}$ring -max 5000 [get_ports ring_rst]
set_input_delay {*}$ring -min $link_least [get_ports ring_rst]

# phy
# The top adds its port buffer ahead of the inputs, and its port delays
# count from its own registers, which flat timing found up to 40 ps later
# than a channel's. The input budget is 130 ps above the top's 420 ps, the
# output budget 30 ps above it.
# The read data keep the top's least delay of 0 ps: the top's buffer and
# wire are about what its tree may lead this channel's by, so their hold is
# repaired here.
set phy_input_budget 550
set phy_output_budget 450
set phy_in [get_ports {phy_rddata[*] phy_rddata_valid}]
set phy_out [get_ports {phy_phase[*] phy_cke phy_cs_n phy_ras_n phy_cas_n phy_we_n phy_ba[*] phy_addr[*] phy_wrdata[*] phy_wrdata_en phy_rddata_en}]
set_input_delay {*}$core -max $phy_input_budget $phy_in
set_input_delay {*}$core -min 0 $phy_in
set_output_delay {*}$core -max $phy_output_budget $phy_out
set_output_delay {*}$core -min 0 $phy_out

# ring
# node_id is tied at the top and read only by the ring node.
set ring_in [get_ports {ring_in_valid ring_in_data[*] node_id[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
# The ring outputs feed the next partition's ring inputs directly, so they
# must arrive at least 40 ps after the mean (-32 ps and the hold
# uncertainty). That leaves the next partition its 15 ps with 25 ps for the
# skew between the two partitions' ring trees.
set ring_out_least -32
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min $link_least $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min $ring_out_least $ring_out

# scan chains 0 and 1 on core_clk, chain 2 on ring_clk
# The scan ports have no budget of their own and get half the period of
# their chain's clock.
set scan_core_budget [expr {$core_period / 2}]
set_input_delay {*}$core -max $scan_core_budget [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$core -max $scan_core_budget [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[2]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[2]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[2]}]

# ring to core crossing
# Ring words reach the core side through the commit synchronizer
# (u_ring_node.u_sync) and core-side registers that load only on a
# synchronized commit, so these paths get a bound of one core_clk period and
# no hold check.
set crossing_bound 1000
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $crossing_bound
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
