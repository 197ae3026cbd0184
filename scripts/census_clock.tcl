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

# early arrival and hold slack at every register, register file and partition input
set file [open $::env(CENSUS_OUT) w]
puts $file "pin\tarrival_min\tarrival_max\tslack_min"
set cells [get_cells -filter "is_hierarchical == false" *]
foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^(SDF|DFF|fakeregfile|dmc_|ICG)} $master]} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set slack [get_property $pin slack_min]
  puts $file [format "%s\t%s\t%s\t%s" [get_full_name $pin] $early $late $slack]
}
foreach port [concat [all_inputs] [all_outputs]] {
  set early [get_property $port arrival_min_rise]
  set slack [get_property $port slack_min]
  puts $file [format "port:%s\t%s\t-\t%s" [get_full_name $port] $early $slack]
}
close $file
