source $::env(FLOW_DIR)/common/setup_corners.tcl
source $flow_dir/common/procs.tcl

read_db $out/final.odb

# The views are timed without the input driving cell, which the model would
# otherwise count into every arc and so hide hold at the top.
set corner [lindex $corners 0]
set source [open $::env(SDC)]
set filtered [open $out/abstract_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered
set ::clock_tree_built 1
read_sdc $out/abstract_$corner.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/view_$corner.spef
read_spef $out/view_$corner.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
