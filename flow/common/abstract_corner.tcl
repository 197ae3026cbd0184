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

# clock tree targets for the top
# The top's tree balances its registers against the clock tree paths of the
# views, which the model takes from this partition's earliest and latest
# registers, while the port budgets count from the mean of them all. A copy
# of the view for the top's tree puts the mean early and late arrival there,
# the register files left out as in flat timing.
set clock_means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source_pin [get_ports $name]
  set early_sum 0.0
  set late_sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    set early_sum [expr {$early_sum + $early}]
    set late_sum [expr {$late_sum + $late}]
    incr count
  }
  if {!$count} {
    error "clock $name reaches no register"
  }
  set early_mean [expr {$early_sum / $count - [get_property $source_pin arrival_min_rise]}]
  set late_mean [expr {$late_sum / $count - [get_property $source_pin arrival_max_rise]}]
  dict set clock_means $name [list min $early_mean max $late_mean]
  puts [format "clock tree target %s: mean early %.1f, late %.1f over %d registers" $name $early_mean $late_mean $count]
}

# each clock pin's tables move by one offset, which brings the first rise
# value to the mean and keeps the slope over the input slew
set model [open $out/${level}_$corner.lib]
set tree_model [open $out/${level}_${corner}_tree.lib w]
set pin_name ""
set side ""
set offset ""
set moved 0
foreach line [split [read $model] "\n"] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> found]} {
    set pin_name $found
    set side ""
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> found] && [dict exists $clock_means $pin_name]} {
    set side $found
    set offset ""
  } elseif {$side ne "" && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set values [split $numbers ,]
    if {$offset eq ""} {
      set offset [expr {[dict get $clock_means $pin_name $side] - [lindex $values 0]}]
    } else {
      set side ""
    }
    set line $head[join [lmap value $values {format %.2f [expr {$value + $offset}]}] ,]$tail
    incr moved
  }
  puts $tree_model $line
}
close $model
close $tree_model
if {$moved != 4 * [dict size $clock_means]} {
  error "clock tree target: $moved tables moved, [expr {4 * [dict size $clock_means]}] expected"
}
