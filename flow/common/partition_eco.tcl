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

# hold cells off the input and output paths that the level names
# The level's hold pass reads the port budgets from a reference register
# chosen over all corners at once, which sign-off, one corner at a time, does
# not share. It can pad ports that sign-off finds far from a hold miss. On
# each named input and output, the cells named hold* between the port and
# the partition pins come out. An input's port buffer that the pass made a
# delay cell is put back to the level's input buffer, and an output's port
# buffer becomes eco_output_buffer.
# the cells between a net and the partition pins that drive it through
# combinational cells alone, up to depth steps back
proc partition_path_insts {net depth} {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || $depth == 0} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    return [list partition]
  }
  if {[[$inst getMaster] isSequential]} {
    return {}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[partition_path_insts [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  if {[llength $found]} {
    lappend found $inst
  }
  return $found
}

proc output_path_insts {port_name} {
  set block [ord::get_db_block]
  set insts {}
  foreach item [partition_path_insts [[$block findBTerm $port_name] getNet] 8] {
    if {$item ne "partition"} {
      lappend insts $item
    }
  }
  return [lsort -unique $insts]
}

# the cells between an input port and the partition pins that it reaches
# through buffers alone
proc input_path_insts {port_name} {
  set block [ord::get_db_block]
  set insts {}
  set nets [list [[$block findBTerm $port_name] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [llength [$inst getITerms]] > 4} {
        continue
      }
      lappend insts $inst
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return $insts
}

if {[info exists eco_unpadded_inputs]} {
  set hold_names {}
  set resized 0
  set buffer_master [[ord::get_db] findMaster $input_port_buffer]
  set unpadded_ports [get_ports $eco_unpadded_inputs]
  foreach port $unpadded_ports {
    foreach inst [input_path_insts [get_full_name $port]] {
      if {[string match hold* [$inst getName]]} {
        lappend hold_names [$inst getName]
      } elseif {[string match port_input_buffer* [$inst getName]] && [string match HB* [[$inst getMaster] getName]]} {
        $inst swapMaster $buffer_master
        incr resized
      }
    }
  }
  if {[llength $hold_names]} {
    remove_buffers {*}[get_cells $hold_names]
  }
  foreach port $unpadded_ports {
    lappend changed [[$block findBTerm [get_full_name $port]] getNet]
    foreach inst [input_path_insts [get_full_name $port]] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend changed [$iterm getNet]
        }
      }
    }
  }
  set changed [lsort -unique $changed]
  puts "eco: [llength $hold_names] hold cells taken off and $resized port buffers made $input_port_buffer on [llength $unpadded_ports] inputs"
}

if {[info exists eco_unpadded_outputs]} {
  set hold_names {}
  set resized 0
  set buffer_master [[ord::get_db] findMaster $eco_output_buffer]
  set unpadded_ports [get_ports $eco_unpadded_outputs]
  foreach port $unpadded_ports {
    foreach inst [output_path_insts [get_full_name $port]] {
      set master [[$inst getMaster] getName]
      if {[string match hold* [$inst getName]]} {
        lappend hold_names [$inst getName]
      } elseif {[string match port_output_buffer* [$inst getName]] && $master ne $eco_output_buffer} {
        $inst swapMaster $buffer_master
        incr resized
      }
    }
  }
  if {[llength $hold_names]} {
    remove_buffers {*}[get_cells $hold_names]
  }
  foreach port $unpadded_ports {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    lappend changed $net
    foreach inst [output_path_insts [get_full_name $port]] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend changed [$iterm getNet]
        }
      }
    }
  }
  set changed [lsort -unique $changed]
  puts "eco: [llength $hold_names] hold cells taken off and $resized port buffers made $eco_output_buffer on [llength $unpadded_ports] outputs"
}

# ports without a buffer of their own
# The port placer leaves an input that drives a reset gate unbuffered, and
# core_rst of the channel reached its logic directly (signoff-channel-4).
# Sign-off counts a partition's pin as logic, and the top's PHY pins met
# their channels' pins directly.
lappend changed {*}[buffer_ports_at_pins eco]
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
