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

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
# Slew and capacitance bound the nets here. A fanout limit of 32 made
# synthesis and repair split the FIFO read selects and the scan enable into
# more buffers than slew needs.
set_max_transition 200 [current_design]

# scan enable is held low in func and high in shift
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# host ports
# The input budget is the top's own path: its port buffer and wire bring the
# latest host input to these pins 680.8 ps after this partition's mean clock
# arrival at SS in flat timing, so 690 ps. The least delay stays at the top's
# 0 ps: the earliest input comes 22.7 ps after the mean at FF, and its hold is
# repaired here alone. The output budget keeps 55 ps for the top's port
# buffer and wire, where 30 ps left the host outputs short in flat timing.
set host_input_budget 690
set host_output_budget 695
set host_in [get_ports {host*_req_valid host*_req[*] host*_wdata_valid host*_wdata[*]}]
set host_out [get_ports {host*_ready host*_req_credit host*_rsp_valid host*_rsp_tag[*] host*_rsp_beat[*] host*_rsp_data[*]}]
set_input_delay {*}$core -max $host_input_budget $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max $host_output_budget $host_out
set_output_delay {*}$core -min 0 $host_out

# links to the channels
# The least external delay of an input driven from a register of the top or
# of another partition is that register's clock-to-output and the top's wire
# at FF, less the skew between the trees.
set link_budget 595
set link_least 15
set link_in [get_ports {xb*_rsp_valid xb*_rsp_data[*] xb*_rsp_tag[*] xb*_rsp_beat[*] xb*_rsp_port[*] xb*_req_credit xb*_wb_credit xb*_ready}]
set link_out [get_ports {xb*_req_valid xb*_req[*] xb*_wdata_valid xb*_wdata[*] xb*_rsp_credit}]
set_input_delay {*}$core -max $link_budget $link_in
set_input_delay {*}$core -min $link_least $link_in
set_output_delay {*}$core -max $link_budget $link_out
set_output_delay {*}$core -min 0 $link_out

# resets from the reset pipeline
set_input_delay {*}$core -max $link_budget [get_ports {core_rst ring_hold}]
set_input_delay {*}$core -min $link_least [get_ports {core_rst ring_hold}]
set_input_delay {*}$ring -max 5000 [get_ports ring_rst]
set_input_delay {*}$ring -min $link_least [get_ports ring_rst]

# ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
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

# scan chains 0 to 5 on core_clk, chain 6 on ring_clk
# The scan ports have no budget of their own and get half the period of
# their chain's clock.
set scan_core_budget [expr {$core_period / 2}]
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$core -max $scan_core_budget $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max $scan_core_budget $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[6]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[6]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[6]}]

# ring to core crossing
# Ring words reach the core side through the commit synchronizer
# (u_config.u_node.u_sync) and core-side registers that load only on a
# synchronized commit, so these paths get a bound of one core_clk period and
# no hold check.
set crossing_bound 1000
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $crossing_bound
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
