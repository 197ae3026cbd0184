source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl

read_db $out/$::env(ABSTRACT_STAGE).odb

# The views are timed without the input driving cell, which the model would
# otherwise count into every arc and so hide hold at the top.
set source [open $::env(SDC)]
set filtered [open $out/abstract.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered
if {$::env(ABSTRACT_STAGE) eq "final"} {
  set ::clock_tree_built 1
}
read_sdc $out/abstract.sdc
source $platform/setRC.tcl
if {$::env(ABSTRACT_STAGE) eq "final"} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/abstract.spef
  read_spef $out/abstract.spef
} else {
  estimate_parasitics -placement
}

write_abstract_lef -bloat_occupied_layers $out/$level.lef
write_timing_model -library_name ${level}_placed -cell_name $level $out/$level.lib
