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
set_max_transition 200 [current_design]
set_max_fanout 32 [current_design]

# scan enable is held low in func and high in shift
set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
# Flat timing of the whole strip names the top's own registers' reference,
# which the mean over every register of the strip would miss.
if {[info exists ::port_reference_pins]} {
  set core [list -clock core_clk -reference_pin [get_pins [dict get $::port_reference_pins core_clk]]]
  set ring [list -clock ring_clk -reference_pin [get_pins [dict get $::port_reference_pins ring_clk]]]
}

# host ports
set host_in [get_ports {host*_req_valid host*_req[*] host*_wdata_valid host*_wdata[*]}]
set host_out [get_ports {host*_ready host*_req_credit host*_rsp_valid host*_rsp_tag[*] host*_rsp_beat[*] host*_rsp_data[*]}]
set_input_delay {*}$core -max 640 $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max 640 $host_out
set_output_delay {*}$core -min 0 $host_out

# phy
set phy_in [get_ports {ch*_phy_rddata[*] ch*_phy_rddata_valid}]
set phy_out [get_ports {ch*_phy_phase[*] ch*_phy_cke ch*_phy_cs_n ch*_phy_ras_n ch*_phy_cas_n ch*_phy_we_n ch*_phy_ba[*] ch*_phy_addr[*] ch*_phy_wrdata[*] ch*_phy_wrdata_en ch*_phy_rddata_en}]
set_input_delay {*}$core -max 420 $phy_in
set_input_delay {*}$core -min 0 $phy_in
set_output_delay {*}$core -max 420 $phy_out
set_output_delay {*}$core -min 0 $phy_out

# ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*] ring_out_ready}]
set_input_delay {*}$ring -max 5000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 5000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan chains 0 to 13 on core_clk, chain 14 on ring_clk
# The scan ports have no budget of their own and get half the period of
# their chain's clock.
set scan_core_budget [expr {$core_period / 2}]
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core -max $scan_core_budget $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max $scan_core_budget $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[14]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[14]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[14]}]

# In func, scan_en is held low, so no flop selects its scan input and the
# chain ends carry nothing that the function uses. The equivalence proof of
# the scanned netlist against the RTL, with scan_en tied low, shows that the
# scan ports reach no functional register or output. Inside a partition the
# chain ends still meet half a period, but the top's legs to chains that
# start or end deep in the strip cannot, and need not.
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# asynchronous resets
# Both resets are asserted asynchronously through the reset synchronizers
# (u_reset.u_core_sync, u_cold_sync and u_ring_sync) and reach hostN_ready,
# ring_out_ready and ring_out_valid without a register, so each is bounded to
# one period of its own clock, output budget included, and has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $ring_period
set_false_path -hold -from [get_ports ring_rst_n]
