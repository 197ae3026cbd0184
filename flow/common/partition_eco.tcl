if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl
} else {
  source $::env(FLOW_DIR)/common/setup_corners.tcl
}
source $flow_dir/common/procs.tcl

read_db $out/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# inputs without a buffer of their own
# The port placer leaves an input that drives a reset gate unbuffered, and
# core_rst of the channel reached its logic directly (signoff-channel-4).
# A partition's pin counts as buffered, since the partition buffers it.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster $input_port_buffer]
set output_buffer_master [[ord::get_db] findMaster $output_port_buffer]
set changed {}
foreach port [all_inputs -no_clocks] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  set logic 0
  foreach load $loads {
    set master [[$load getInst] getMaster]
    if {![$master isBlock] && ![string match "BUF*" [$master getName]] && ![string match "HB*" [$master getName]]} {
      incr logic
    }
  }
  if {$logic == 0} {
    continue
  }
  $net setDoNotTouch 0
  set index [llength $changed]
  set buffer [odb::dbInst_create $block $buffer_master "eco_input_buffer_$index"]
  set inner [odb::dbNet_create $block "eco_input_net_$index"]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  $buffer setPlacementStatus PLACED
  $net setDoNotTouch 1
  lappend changed $net $inner
  puts "eco: buffer on [$bterm getName]"
}

# outputs driven by logic
# The top's ready gating and its ring registers drove their pins directly.
foreach port [all_outputs] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || [$driver isBlock] || [string match "BUF*" [$driver getName]]} {
    continue
  }
  set index [llength $changed]
  set buffer [odb::dbInst_create $block $output_buffer_master "eco_output_buffer_$index"]
  set outer [odb::dbNet_create $block "eco_output_net_$index"]
  $net setDoNotTouch 0
  $bterm disconnect
  $bterm connect $outer
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $outer
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  $buffer setPlacementStatus PLACED
  lappend changed $net $outer
  puts "eco: buffer on [$bterm getName]"
}
global_connect

# reroute what changed
if {[llength $changed] > 0} {
  remove_fillers
  detailed_placement
  global_route -start_incremental
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}
puts "eco: [expr {[llength $changed] / 2}] ports buffered"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
