source $::env(FLOW_DIR)/common/setup_corners.tcl
source $flow_dir/common/procs.tcl

read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_load $link_output_load [get_ports -filter "direction == output" $link_output_ports]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# M5 off the register files' pin columns
# A V4 landing inside a register file pin, which is 24 nm wide, breaks
# spacing to the supply stripes that end 24 nm from it. The blockage keeps
# the router's pin access on M4, and goes once the nets are routed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half_width [expr {round($pin_column_blockage * $dbu / 2)}]
set pin_column_blockages {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set pin_x [[$iterm getBBox] xMin]
      break
    }
  }
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    set edge [$box xMin]
  } else {
    set edge [$box xMax]
  }
  lappend pin_column_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $pin_column_layer] \
    [expr {$edge - $half_width}] [$box yMin] [expr {$edge + $half_width}] [$box yMax]]
}

# global route
global_route -congestion_report_file $out/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap -skip_buffer_removal
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner $corners {
  report_clock_skew -scenes $corner
  report_clock_latency -scenes $corner
}
report_stage global_route_repair

# antennas
# The kit's LEF has no antenna rules, so the check finds nothing to repair.
check_antennas -report_file $out/reports/antenna_global.rpt

# detailed route
detailed_route -output_drc $out/reports/route_drc_first.rpt -droute_end_iter $droute_iterations -verbose 1

# slew and hold on the extracted routes
# Extraction reads the scan enable's slew higher, and some port inputs' hold
# lower, than the global-route estimate. Both are repaired here and routed
# again. The extraction drops the router's patches, so the second route
# checks every net and the layout is written only after it.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef $out/route.spef
report_stage detailed_route
global_route -start_incremental
unset_case_analysis [get_ports $case_held_ports]
repair_design
read_sdc $::env(SDC)
set_load $link_output_load [get_ports -filter "direction == output" $link_output_ports]
set_propagated_clock [all_clocks]
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $routed_hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
check_antennas -report_file $out/reports/antenna.rpt
foreach blockage $pin_column_blockages {
  odb::dbObstruction_destroy $blockage
}

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
source $flow_dir/common/place_checks.tcl

# Database and DEF go out before any extraction, which would drop the
# router's patches.
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef $out/route.spef
report_stage route
report_tns
report_wns
