source $::env(FLOW_DIR)/common/setup_corners.tcl
source $flow_dir/common/procs.tcl

read_db $out/place.odb
read_sdc $::env(SDC)
set_load $link_output_load [get_ports -filter "direction == output" $link_output_ports]
source $platform/setRC.tcl
# The platform's clock wire value (51 ohm/um) is far above the M5 that the
# tree is routed on, and it makes the tree deep and slow.
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

# register files off the tree
# The tree builder gives the register files a tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off the clock here and
# put on the register tree's leaves afterwards.
set block [ord::get_db_block]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin_name $macro_clock_pin_names {
    set iterm [$inst findITerm $pin_name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "register file clock pins off the tree: [llength $macro_clock_pins]"

# clock tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew

# register files on the register tree
# Each register file gets a clock buffer of its own, on the branch of the
# leaf whose driver is nearest. Its 50 fF of clock pins would slow a shared
# leaf past the clock slew limit. The buffer is fed from the input of the
# leaf's parent, one level above the leaf. Fed beside the leaf, it clocked
# the register file 17 ps after the registers that launch its data, and
# the 50 ps hold of the register file's inputs took 926 hold cells a
# channel, against 412 fed one level up (partition-hold-1). It stands
# beside the parent, because the wire from there to the leaf, on a net that
# a BUFx4 drives, slowed the parent's whole branch by 18 ps at SS, port
# registers included.
# Only a leaf that reaches the root through buffers will do: the leaves
# behind the clock gates would gate the register files too.
proc reaches_root {net root_name} {
  while {[$net getName] ne $root_name} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set dbu [$block getDbUnitsPerMicron]
set macro_clock_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach item $macro_clock_pins {
  lassign $item iterm root_name
  set inst_name [[$iterm getInst] getName]
  set clock_name ""
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $root_name} {
        set clock_name [get_name $clock]
      }
    }
  }
  if {$clock_name eq ""} {
    error "no clock has its source at $root_name"
  }
  if {[info exists macro_clock_net($inst_name)]} {
    $iterm connect $macro_clock_net($inst_name)
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock] || [string match "ICG*" [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[$inst findITerm [get_name $pin]] getNet]
    set leaf_name [$leaf getName]
    if {![info exists ungated($leaf_name)]} {
      set ungated($leaf_name) [reaches_root $leaf $root_name]
    }
    if {!$ungated($leaf_name)} {
      continue
    }
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of $clock_name reaches $inst_name without a clock gate"
  }
  set beside [$best getInst]
  set feed [[$beside findITerm A] getNet]
  set parent [$feed getFirstOutput]
  if {$parent ne "NULL"} {
    set beside [$parent getInst]
    set feed [[$beside findITerm A] getNet]
  }
  set index [array size macro_clock_net]
  set buffer [odb::dbInst_create $block $macro_clock_master "clkbuf_regfile_$index"]
  set net [odb::dbNet_create $block "clknet_regfile_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$beside getLocation] bx by
  $buffer setLocation $bx $by
  $buffer setPlacementStatus PLACED
  set macro_clock_net($inst_name) $net
  puts [format "register file clock: %s on %s beside %s, fed by %s" \
    $inst_name [$net getName] [$beside getName] [$feed getName]]
}

# constraints again, now on the built tree
# The port budgets count from the mean clock arrival, which the constraints
# find only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_load $link_output_load [get_ports -filter "direction == output" $link_output_ports]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan chains by clock leaf, on the tree's arrivals
set chain_lengths [restitch_scan_by_leaf $scan_chains]
estimate_parasitics -placement
foreach corner $corners {
  report_clock_skew -scenes $corner
  report_clock_latency -scenes $corner
}
report_stage cts_tree

# scan enable
# The constraints hold scan_en by case analysis, which hides the slew of its
# net from repair. It gets its buffer tree with the case lifted, and with a
# margin because the extracted wires read its slew well above the estimate.
# The constraints are read again after.
unset_case_analysis [get_ports $case_held_ports]
repair_design -slew_margin $case_held_slew_margin
read_sdc $::env(SDC)
set_load $link_output_load [get_ports -filter "direction == output" $link_output_ports]
set_propagated_clock [all_clocks]

# setup at the slow corner, hold at both
repair_design
# Rebuilt cones and removed buffers took the port buffers off ten of the
# channel's inputs, so setup repair keeps the logic and its buffers.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
# The delay cells are barred elsewhere, but on the scan chains' direct
# links they give hold repair the most delay for their area.
unset_dont_use $hold_delay_cells
# Inputs that fan out to many registers, each behind its own clock gate,
# get one delay cell at the pin, ahead of the port buffer, so that hold
# repair pads the whole fan-out once instead of each branch.
if {[info exists hold_root_inputs]} {
  set hold_root_count 0
  foreach port [get_ports $hold_root_inputs] {
    set net [$block findNet [get_full_name [get_nets -of_objects $port]]]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $hold_root_cell -net [get_full_name [get_nets -of_objects $port]] \
      -buffer_name hold_root -net_name hold_root_net
    incr hold_root_count
  }
  puts "hold cells at input pins: $hold_root_count"
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells
detailed_placement
optimize_mirroring
check_placement -verbose
source $flow_dir/common/place_checks.tcl

estimate_parasitics -placement
foreach corner $corners {
  report_clock_skew -scenes $corner
  report_clock_skew -hold -scenes $corner
  report_clock_latency -scenes $corner
  report_checks -path_delay min_max -scenes $corner -group_path_count 5 -digits 1 > $out/reports/cts_$corner.rpt
}
report_stage cts
report_tns
report_wns

write_db $out/cts.odb
write_def $out/cts.def
