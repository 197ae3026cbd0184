# Functional ECO on a partition's routed database.
#
# START_DB is the released layout, ECO_EDITS the edit script that
# scripts/eco_plan.py wrote from the released and the patched RTL's
# synthesized netlists. The changed registers' cones are built from new
# cells, the registers' data pins are moved to them and the logic that no
# longer drives anything is removed. New cells are placed with every cell of
# the start database locked, a new register is stitched into the scan chain
# next to a register of its cone, new paths get their hold repair, and only
# the nets that changed are routed again.
if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl
} else {
  source $::env(FLOW_DIR)/common/setup_corners.tcl
}
source $flow_dir/common/procs.tcl

read_db $::env(START_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

set block [ord::get_db_block]
set db [ord::get_db]
set eco_touched {}
set eco_new_insts {}
set eco_removed {}
set eco_reconnected {}

# registers of the start database by the name that synthesis gave them,
# without the cell-kind suffix
array set eco_register {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regsub {\$_[A-Z0-9_]+_$} $name {} base]} {
    set eco_register($base) $inst
  }
}

proc eco_lookup {base} {
  global eco_register
  if {![info exists eco_register($base)]} {
    error "eco: no register $base in the start database"
  }
  return $eco_register($base)
}

proc eco_touch {net} {
  global eco_touched
  if {$net ne "NULL" && [lsearch -exact $eco_touched $net] < 0} {
    lappend eco_touched $net
  }
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc eco_register_net {base pin} {
  set inst [eco_lookup $base]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $base/$pin has no net"
  }
  return $net
}

# the net behind an input port's own buffer, where the port has one
proc eco_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc eco_new_cell {name master_name} {
  global eco_new_insts
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend eco_new_insts $inst
  return $inst
}

# A new register takes the scan twin of its cell, as the floorplan's swap
# gives every functional register. Its clock, scan enable and place come
# from the register named next to it in the edit script.
proc eco_new_register {name master_name neighbour} {
  global scan_flop eco_new_registers
  regexp {^([A-Za-z0-9]+)_} $master_name -> base
  set twin [string map [list $base $scan_flop($base)] $master_name]
  set inst [eco_new_cell $name $twin]
  regsub {\$_[A-Z0-9_]+_$} $name {} base
  set ::eco_register($base) $inst
  [$inst findITerm QN] connect [eco_new_net "${base}_qn"]
  set near [eco_lookup $neighbour]
  foreach pin {CLK SE} {
    [$inst findITerm $pin] connect [[$near findITerm $pin] getNet]
    eco_touch [[$near findITerm $pin] getNet]
  }
  lappend eco_new_registers [list $inst $near]
}

proc eco_connect {name pin net} {
  set inst [[ord::get_db_block] findInst $name]
  [$inst findITerm $pin] connect $net
  eco_touch $net
}

# a register's data pin moves to the new cone
proc eco_endpoint {base pin net} {
  global eco_reconnected
  set inst [eco_lookup $base]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
  lappend eco_reconnected $old
}

# an output port's buffer takes its new cone
proc eco_output_port {name net} {
  global eco_reconnected
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    error "eco: output port $name has no buffer of its own"
  }
  set iterm [$driver findITerm A]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
  eco_touch [$bterm getNet]
  lappend eco_reconnected $old
}

# logic that drives nothing any more, back to registers and ports
proc eco_sweep {net} {
  global eco_removed
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|ASYNC|ICG|fakeregfile)} $master]} {
    return
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      return
    }
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {![$iterm isOutputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
      lappend inputs $input
    }
  }
  lappend eco_removed [list [$driver getName] $master]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    eco_touch $input
    eco_sweep $input
  }
}

remove_fillers
global_route -start_incremental

# the edits
set eco_new_registers {}
source $::env(ECO_EDITS)
foreach net $eco_reconnected {
  eco_sweep $net
}
# swept nets are gone
set kept {}
foreach net $eco_touched {
  if {![catch {$net getName}]} {
    lappend kept $net
  }
}
set eco_touched $kept

# scan: each new register goes into its neighbour's chain, just ahead of it
foreach pair $eco_new_registers {
  lassign $pair inst near
  set si [[$near findITerm SI] getNet]
  [$near findITerm SI] disconnect
  [$inst findITerm SI] connect $si
  set q [[$inst findITerm QN] getNet]
  [$near findITerm SI] connect $q
  eco_touch $si
  eco_touch $q
  puts "eco: [$inst getName] stitched ahead of [$near getName]"
}

# place the new cells at the mean place of what they connect to, with every
# cell of the start database locked
proc eco_seed_places {insts} {
  set placed {}
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          set peer [$other getInst]
          if {$peer eq $inst} {
            continue
          }
          if {[$peer getPlacementStatus] ne "NONE" && [$peer getPlacementStatus] ne "UNPLACED"} {
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] > 0} {
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
    }
  }
  foreach inst $insts {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      error "eco: [$inst getName] has nothing placed to go by"
    }
  }
}

# The wires of the nets that stay are kept as they are (see the route
# below), so a new cell must not stand under one of them on M1 or V1, where
# its pins are reached. Their shapes are indexed by 1 um buckets.
proc eco_index_wires {} {
  global eco_touched eco_wire_index
  array unset eco_wire_index
  set shape_itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact $eco_touched $net] >= 0} {
      continue
    }
    $shape_itr begin $wire
    while {[$shape_itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
          continue
        }
        set layer V1
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer ne "M1"} {
          continue
        }
      }
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      for {set bx [expr {[$shape xMin] / $unit}]} {$bx <= [$shape xMax] / $unit} {incr bx} {
        for {set by [expr {[$shape yMin] / $unit}]} {$by <= [$shape yMax] / $unit} {incr by} {
          lappend eco_wire_index($bx,$by) $box
        }
      }
    }
  }
}

proc eco_under_wire {inst} {
  global eco_wire_index
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  for {set bx [expr {$x0 / $unit}]} {$bx <= $x1 / $unit} {incr bx} {
    for {set by [expr {$y0 / $unit}]} {$by <= $y1 / $unit} {incr by} {
      if {![info exists eco_wire_index($bx,$by)]} {
        continue
      }
      foreach other $eco_wire_index($bx,$by) {
        lassign $other ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Legalize the new cells with every other cell locked. A new cell that lands
# under a kept wire gets a placement blockage where it stood, and the round is
# repeated; the blockages go once every new cell stands clear.
proc eco_legalize {new_insts} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set blockages {}
  for {set round 0} {$round < 40} {incr round} {
    detailed_placement
    set under {}
    foreach inst $new_insts {
      if {[eco_under_wire $inst]} {
        lappend under $inst
      }
    }
    if {[llength $under] == 0} {
      break
    }
    foreach inst $under {
      set box [$inst getBBox]
      lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  puts "eco: [llength $new_insts] cells legalized in [expr {$round + 1}] rounds, [llength $under] still under kept wires"
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

eco_index_wires
eco_seed_places $eco_new_insts
eco_legalize $eco_new_insts
global_connect

# hold and setup of the new paths, estimated from placement; only the new
# cells and the nets that they touch may change
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
  if {[lsearch -exact $eco_new_insts $inst] < 0} {
    $inst setDoNotTouch 1
  }
}
set open_nets {}
foreach net [$block getNets] {
  if {[lsearch -exact $eco_touched $net] < 0 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend open_nets $net
  }
}
estimate_parasitics -placement
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -skip_pin_swap
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $routed_hold_margin
set_dont_use $hold_delay_cells
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net $open_nets {
  $net setDoNotTouch 0
}
set kept {}
foreach inst $eco_new_insts {
  if {![catch {$inst getName}]} {
    lappend kept $inst
  }
}
set eco_new_insts $kept
set repaired 0
foreach inst [$block getInsts] {
  if {![info exists before([$inst getName])]} {
    lappend eco_new_insts $inst
    incr repaired
  }
}
set kept {}
foreach net $eco_touched {
  if {![catch {$net getName}]} {
    lappend kept $net
  }
}
set eco_touched $kept
foreach inst $eco_new_insts {
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
}
puts "eco: repair added $repaired cells"
eco_legalize $eco_new_insts
global_connect

# reroute what changed, and nothing else
# The detailed router moves the wires of neighbours too, which marks them
# FIXED or dont_touch doesn't stop. Every net that the change leaves alone is
# made special for the route, with its wires as special wires, so that the
# router takes them as fixed shapes; its own wires come back afterwards.
foreach net $eco_touched {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set held {}
set held_shapes 0
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial] || [lsearch -exact $eco_touched $net] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shape_itr begin $wire
  while {[$shape_itr next $shape]} {
    incr held_shapes
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
puts "eco: [llength $held] nets held with $held_shapes shapes"
global_route -end_incremental

# A new cell whose pins the kept wires shut in stops the router at its pin
# access (DRT-0073), which names it only in the log. Such a cell is moved to
# the next free place, with a blockage where it stood, and the route is tried
# again.
proc eco_shut_in {since} {
  flush stdout
  set handle [open $::env(ECO_LOG)]
  set text [read $handle]
  close $handle
  set at [string last $since $text]
  set names {}
  foreach {- name} [regexp -all -inline {No access point for ([^/ ]+)/} [string range $text $at end]] {
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  return $names
}

# Shorts or spacing faults that the router can't clear around kept wires
# name the kept nets in its report; those nets are let go, rerouted, and the
# route is run again.
proc eco_report_nets {} {
  set handle [open $::out/reports/eco_drc.rpt]
  set text [read $handle]
  close $handle
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  return [list [regexp -all {violation type:} $text] $names]
}

proc eco_release {names} {
  global held eco_touched
  set kept {}
  set released {}
  foreach item $held {
    lassign $item net wire swire
    if {[lsearch -exact $names [$net getName]] < 0} {
      lappend kept $item
      continue
    }
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
    odb::dbWire_destroy [$net getWire]
    eco_touch $net
    lappend released [$net getName]
  }
  set held $kept
  return $released
}

set moved {}
set released {}
for {set attempt 1} {1} {incr attempt} {
  puts "eco: route attempt $attempt"
  if {![catch {detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1} message]} {
    lassign [eco_report_nets] faults names
    if {$faults == 0} {
      break
    }
    if {$attempt >= 6} {
      error "eco: $faults routing faults left after $attempt attempts"
    }
    global_route -start_incremental
    set freed [eco_release $names]
    if {[llength $freed] == 0} {
      error "eco: $faults routing faults, none on a kept net"
    }
    lappend released {*}$freed
    global_route -end_incremental
    continue
  }
  set names [eco_shut_in "eco: route attempt $attempt"]
  if {![string match "*DRT-0073*" $message] || [llength $names] == 0 || $attempt >= 10} {
    error $message
  }
  global_route -start_incremental
  set blockages {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [lsearch -exact $eco_new_insts $inst] < 0} {
      error "eco: $name, shut in by kept wires, is not a new cell"
    }
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend moved $name
  }
  eco_legalize $eco_new_insts
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  global_connect
  global_route -end_incremental
}
puts "eco: routed in $attempt attempts, moved for pin access: [join $moved {, }]; kept nets let go for routing faults: [join $released {, }]"
foreach item $held {
  lassign $item net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}
filler_placement $fill_cells
global_connect
check_placement -verbose
source $flow_dir/common/place_checks.tcl

# timing of the routed change, on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach inst $eco_new_insts {
  if {[[$inst getMaster] isSequential]} {
    report_checks -path_delay min_max -to [get_pins "[$inst getName]/D"] -digits 1
  }
}

# the record of the change
set report [open $out/reports/functional_eco.txt w]
puts $report "cells added\t[llength $eco_new_insts]"
foreach inst $eco_new_insts {
  puts $report "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
puts $report "cells removed\t[llength $eco_removed]"
foreach item $eco_removed {
  puts $report "removed\t[join $item \t]"
}
set signal_touched 0
foreach net $eco_touched {
  if {[$net getSigType] eq "SIGNAL"} {
    incr signal_touched
    puts $report "rerouted\t[$net getName]"
  }
}
puts $report "nets rerouted\t$signal_touched"
close $report
puts "eco: [llength $eco_new_insts] cells added, [llength $eco_removed] removed, $signal_touched nets rerouted"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
