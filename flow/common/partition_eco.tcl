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

# slew on the extracted wires
# On the top, a few repair buffers and link drivers still drove wires over
# the slew limit once extracted (0.27 ns at SS), where global routing had
# read them under it. Their drivers are made stronger. The extraction drops
# the router's patches, which the route at the end puts back.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
global_route -start_incremental
set block [ord::get_db_block]
set changed {}
set strong(BUF) [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set strong(INV) [[ord::get_db] findMaster INVx8_ASAP7_75t_L]
# Sign-off's extraction read one such net 5 ps worse than this one, so the
# drivers of nets within 10% of the 200 ps limit are made stronger too.
set_max_transition 180 [current_design]
with_output_to_variable slews {report_check_types -max_slew -violators}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach line [split $slews "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net eq ""} {
    continue
  }
  set db_net [$block findNet [get_full_name $net]]
  foreach iterm [$db_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [string range [[$inst getMaster] getName] 0 2]
    if {[info exists strong($kind)] && [$inst getMaster] ne $strong($kind)} {
      $inst swapMaster $strong($kind)
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend changed [$other getNet]
        }
      }
      puts "eco: [$inst getName] now [$strong($kind) getName] for the slew at $pin_name"
    }
  }
}

# inputs without a buffer of their own
# The port placer leaves an input that drives a reset gate unbuffered, and
# core_rst of the channel reached its logic directly (signoff-channel-4).
# Sign-off counts a partition's pin as logic, and the top's PHY pins met
# their channels' pins directly.
set buffer_master [[ord::get_db] findMaster $input_port_buffer]
set output_buffer_master [[ord::get_db] findMaster $output_port_buffer]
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
    if {![string match "BUF*" [$master getName]] && ![string match "HB*" [$master getName]]} {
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
# The top's ready gating and the channels' PHY outputs drove their pins directly.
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
  if {$driver eq "" || [string match "BUF*" [$driver getName]]} {
    continue
  }
  # the port keeps its net and its name, and the logic moves to a new one
  set index [llength $changed]
  set buffer [odb::dbInst_create $block $output_buffer_master "eco_output_buffer_$index"]
  set inner [odb::dbNet_create $block "eco_output_net_$index"]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  $buffer setPlacementStatus PLACED
  lappend changed $net $inner
  puts "eco: buffer on [$bterm getName]"
}
global_connect

# reroute what changed, and every net's patches
remove_fillers
detailed_placement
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
puts "eco: [llength $changed] nets rerouted"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
