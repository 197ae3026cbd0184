if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl
} else {
  source $::env(FLOW_DIR)/common/setup_corners.tcl
}
read_db $::env(CENSUS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CENSUS_SPEF)

# one report_checks argument list a line
set list [open $::env(CENSUS_PATH_LIST)]
foreach line [split [read $list] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  puts "census path: $line"
  eval report_checks -path_delay min -format full_clock_expanded -fields {{slew cap fanout}} -digits 1 $line
}
close $list
