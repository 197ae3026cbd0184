# worst setup paths of a placed or routed level at the slow corner, one line
# each, for scripts/path_classes.py to sort into classes
if {$::env(PATH_SPEF) ne ""} {
  # routed: the stage's own corner setup, the slow corner alone
  set ::env(CORNERS) slow
  if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl]} {
    source $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl
  } else {
    source $::env(FLOW_DIR)/common/setup_corners.tcl
  }
  read_db $::env(PATH_DB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(PATH_SPEF)
} else {
  # placed: ideal clocks and estimated wires, as the placement stage
  source $::env(FLOW_DIR)/common/setup.tcl
  read_db $::env(PATH_DB)
  read_sdc $::env(SDC)
  source $platform/setRC.tcl
  if {$level eq "dmc_top"} {
    set_wire_rc -signal -layers {M6 M7}
  }
  estimate_parasitics -placement
}

set count $::env(PATH_COUNT)
set out [open $::env(PATH_OUT) w]
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set start_clock [get_property $path_end startpoint_clock]
  set end_clock [get_property $path_end endpoint_clock]
  if {$start_clock ne ""} { set start_clock [get_name $start_clock] }
  if {$end_clock ne ""} { set end_clock [get_name $end_clock] }
  puts $out [format "%.1f\t%s\t%s\t%s\t%s" [get_property $path_end slack] $start $end $start_clock $end_clock]
}
close $out
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(PATH_OUT).worst
report_wns
report_tns
