# a stage's hook from the tools folder, where a program needs commands of
# its own
proc run_hook {name} {
  if {![info exists ::env(PNR_HOOKS)]} {
    return
  }
  set file $::env(PNR_HOOKS)/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1e6}]
}

proc flop_base_name {master_name} {
  regsub {_ASAP7_75t_[A-Z]+$} $master_name {} base
  return $base
}

proc flop_vt_suffix {master_name} {
  regexp {_ASAP7_75t_[A-Z]+$} $master_name suffix
  return $suffix
}

# module of an instance, from the hierarchy when the netlist kept it
proc instance_module {inst} {
  set module [$inst getModule]
  if {$module eq "NULL" || $module eq ""} {
    return ""
  }
  return [$module getName]
}

proc excluded_from_scan {inst} {
  global scan_exclude_modules scan_exclude_patterns
  set module [instance_module $inst]
  foreach name $scan_exclude_modules {
    if {[string match "${name}*" $module]} {
      return 1
    }
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $scan_exclude_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc scan_candidates {} {
  global scan_flop
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set base [flop_base_name [[$inst getMaster] getName]]
    if {![info exists scan_flop($base)]} {
      continue
    }
    if {[excluded_from_scan $inst]} {
      continue
    }
    lappend flops $inst
  }
  return $flops
}

# cell area as it will be once every flop is a scan flop, macros left out
proc scan_cell_area {} {
  global scan_flop
  set db [ord::get_db]
  set area 0.0
  set swapped [scan_candidates]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {$area + [master_area $master]}]
  }
  foreach inst $swapped {
    set name [[$inst getMaster] getName]
    set twin [$db findMaster "$scan_flop([flop_base_name $name])[flop_vt_suffix $name]"]
    set area [expr {$area + [master_area $twin] - [master_area [$inst getMaster]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  return [$bterm getNet]
}

# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt
# under its own name and its nets are moved across.
proc swap_scan_flops {} {
  global scan_flop
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set count 0
  foreach inst [scan_candidates] {
    set name [$inst getName]
    set old_master [[$inst getMaster] getName]
    set base [flop_base_name $old_master]
    set new_master [$db findMaster "$scan_flop($base)[flop_vt_suffix $old_master]"]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    set group [$inst getGroup]
    set module [$inst getModule]
    odb::dbInst_destroy $inst
    set new_inst [odb::dbInst_create $block $new_master $name]
    if {$module ne "NULL" && $module ne ""} {
      $module addInst $new_inst
    }
    if {$group ne "NULL"} {
      $group addInst $new_inst
    }
    dict for {pin net} $nets {
      if {$pin eq "Q"} {
        set inverted [odb::dbNet_create $block "${name}_qn"]
        [$new_inst findITerm QN] connect $inverted
        set inverter [odb::dbInst_create $block [$db findMaster "INVx2[flop_vt_suffix $old_master]"] "${name}_qinv"]
        [$inverter findITerm A] connect $inverted
        [$inverter findITerm Y] connect $net
      } else {
        [$new_inst findITerm $pin] connect $net
      }
    }
    [$new_inst findITerm SE] connect $scan_enable
    incr count
  }
  return $count
}

proc scan_flops_of_clock {clock_name} {
  set block [ord::get_db_block]
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# chains run in a serpentine through bands of rows so that the links stay
# short; each clock's flops are split into its chains by band order
proc stitch_scan_chains {chains band_height} {
  set block [ord::get_db_block]
  set by_clock {}
  foreach {chain clock} $chains {
    dict lappend by_clock $clock $chain
  }
  set lengths {}
  dict for {clock chain_ids} $by_clock {
    set ordered {}
    foreach inst [scan_flops_of_clock $clock] {
      lassign [$inst getLocation] x y
      set band [expr {int($y / ($band_height * [$block getDbUnitsPerMicron]))}]
      set key [expr {$band % 2 ? -$x : $x}]
      lappend ordered [list $band $key $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set total [llength $ordered]
    set parts [llength $chain_ids]
    set index 0
    foreach chain $chain_ids {
      set size [expr {($total - $index) / $parts}]
      incr parts -1
      set members [lrange $ordered $index [expr {$index + $size - 1}]]
      incr index $size
      set previous [port_net "scan_in\[$chain\]"]
      foreach member $members {
        set inst [lindex $member 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $previous
        }
      }
      connect_scan_out $chain $previous
      dict set lengths $chain [llength $members]
    }
  }
  return $lengths
}

# the RTL ties scan_out low, so the port leaves its tie net first; a tie
# left with no load goes too
proc connect_scan_out {chain net} {
  set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  # the port gets a buffer of its own beside its pin, as the other outputs do
  global output_port_buffer
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $output_port_buffer] "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max(min([$box yMin], [$core yMax] - 2000), [$core yMin])}]
  $buffer setPlacementStatus PLACED
}

proc track_positions {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# tracks of a layer inside [low, high] that keep clear of its supply wires
proc free_tracks {layer_name low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  set tracks {}
  foreach track [track_positions $layer_name] {
    if {$track < $low * $dbu || $track > $high * $dbu} {
      continue
    }
    set free 1
    foreach range $blocked {
      if {$track > [lindex $range 0] && $track < [lindex $range 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend tracks $track
    }
  }
  return $tracks
}

# pins spread evenly over a stretch of one edge, in the order given:
# south to north on the west and east edges, west to east on the others
proc spread_pins {names edge layer_name low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth [expr {4 * $width}]
  set tracks [free_tracks $layer_name $low $high]
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "$count pins on $edge do not fit $layer_name between $low and $high ([llength $tracks] tracks)"
  }
  set index 0
  foreach name $names {
    set track [lindex $tracks [expr {int(($index + 0.5) * [llength $tracks] / $count)}]]
    set along [expr {$track / double($dbu)}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    if {$edge eq "west" || $edge eq "east"} {
      set size [list $depth $width]
    } else {
      set size [list $width $depth]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc read_pin_order {file_name} {
  set file [open $file_name]
  set names {}
  foreach line [split [read $file] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
      lappend names $line
    }
  }
  close $file
  return $names
}

# supply pins only where the top's M8 straps land on the M5 straps
proc add_stack_pins {layer_name} {
  global stack_pitch stack_offset stack_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set top [[$block getCoreArea] yMax]
  set half [expr {round($stack_height * $dbu / 2)}]
  set count 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box isVia]} {
          continue
        }
        for {set y [expr {round($stack_offset($net_name) * $dbu)}]} {$y + $half <= $top} {incr y [expr {round($stack_pitch * $dbu)}]} {
          if {$y - $half < [$box yMin] || $y + $half > [$box yMax]} {
            continue
          }
          set pin [odb::dbBPin_create $bterm]
          odb::dbBox_create $pin $layer [$box xMin] [expr {$y - $half}] [$box xMax] [expr {$y + $half}]
          $pin setPlacementStatus FIRM
          incr count
        }
      }
    }
  }
  return $count
}

proc report_stage {stage} {
  global out
  file mkdir $out/reports
  set block [ord::get_db_block]
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      incr cells
    }
  }
  report_design_area
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $out/reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/${stage}_hold.rpt
  set figures [list cells $cells \
    utilization [format %.1f [expr {100 * [rsz::utilization]}]] \
    wns [format %.1f [sta::worst_slack -max]] \
    tns [format %.1f [sta::total_negative_slack -max]] \
    hold_wns [format %.1f [sta::worst_slack -min]]]
  set summary [open $out/reports/${stage}_summary.txt w]
  foreach {name value} $figures {
    puts $summary "$name $value"
  }
  close $summary
  puts "summary $stage: $figures"
}

proc check_pins_placed {} {
  set block [ord::get_db_block]
  set unplaced {}
  foreach name [ports_matching *] {
    if {[llength [[$block findBTerm $name] getBPins]] == 0} {
      lappend unplaced $name
    }
  }
  if {[llength $unplaced] > 0} {
    error "pins: [llength $unplaced] ports not placed, [lrange $unplaced 0 9]"
  }
}

# top pins on the free track nearest to where a partition pin faces them;
# the tracks taken keep the order of the targets along the edge, at least
# step tracks apart
proc place_pins_facing {targets edge layer_name low high {step 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set depth [expr {4 * $width}]
  # the track grid can hold several patterns, whose positions come unsorted
  set tracks [lsort -integer -unique [free_tracks $layer_name $low $high]]
  set targets [lsort -real -index 1 $targets]
  set next 0
  set count [llength $targets]
  set index 0
  foreach target $targets {
    lassign $target name along
    set want [expr {round($along * $dbu)}]
    # leave enough tracks for the pins still to come
    set last [expr {[llength $tracks] - 1 - $step * ($count - $index - 1)}]
    set chosen $next
    while {$chosen < $last && [lindex $tracks [expr {$chosen + 1}]] <= $want} {
      incr chosen
    }
    if {$chosen < $last && abs([lindex $tracks [expr {$chosen + 1}]] - $want) < abs([lindex $tracks $chosen] - $want)} {
      incr chosen
    }
    if {$chosen > $last} {
      error "pins on $edge: no track left for $name"
    }
    set position [expr {[lindex $tracks $chosen] / double($dbu)}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $position] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $position] }
      south { set location [list $position [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $position [expr {[$die yMax] / double($dbu)}]] }
    }
    if {$edge eq "west" || $edge eq "east"} {
      set size [list $depth $width]
    } else {
      set size [list $width $depth]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    set next [expr {$chosen + $step}]
    incr index
  }
}

# centre of an instance pin along an edge's direction, in microns
proc iterm_position {inst_name pin_name axis} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# each top flop joins the chain of a partition of its clock, ahead of that
# partition: of the partition chains within the window of the nearest, the
# one with the fewest top flops so far; a chain enters each partition at
# scan_in[k] and leaves it at scan_out[k]
proc stitch_top_chains {chains partition_chains {window_um 0}} {
  set block [ord::get_db_block]
  set window [expr {round($window_um * [$block getDbUnitsPerMicron])}]
  set joining [dict create]
  set joined [dict create]
  set clocks {}
  dict for {master indices} $partition_chains {
    lappend clocks {*}[dict values $indices]
  }
  foreach clock [lsort -unique $clocks] {
    foreach inst [scan_flops_of_clock $clock] {
      lassign [$inst getLocation] x y
      set candidates {}
      foreach {chain parts} $chains {
        foreach part $parts {
          lassign [split $part :] owner index
          set partition [$block findInst $owner]
          if {[dict get $partition_chains [[$partition getMaster] getName] $index] ne $clock} {
            continue
          }
          set box [$partition getBBox]
          set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
          set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
          lappend candidates [list "$chain/$part" [expr {$dx + $dy}]]
        }
      }
      set nearest [lindex [lsort -integer -index 1 $candidates] 0 1]
      set best ""
      foreach candidate [lsort -integer -index 1 $candidates] {
        lassign $candidate key distance
        if {$distance > $nearest + $window} {
          break
        }
        set count [expr {[dict exists $joined $key] ? [dict get $joined $key] : 0}]
        if {$best eq "" || $count < $best_count} {
          set best $key
          set best_count $count
        }
      }
      dict lappend joining $best [list $x $inst]
      dict incr joined $best
    }
  }

  set lengths {}
  foreach {chain parts} $chains {
    set previous [port_net "scan_in\[$chain\]"]
    set from [bterm_location "scan_in\[$chain\]"]
    set count 0
    foreach part $parts {
      set flops {}
      if {[dict exists $joining "$chain/$part"]} {
        set flops [nearest_first $from [lmap member [dict get $joining "$chain/$part"] {lindex $member 1}]]
      }
      foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $previous
        }
        incr count
      }
      lassign [split $part :] owner index
      set partition [$block findInst $owner]
      set input [$partition findITerm "scan_in\[$index\]"]
      set tie [$input getNet]
      $input disconnect
      if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
        odb::dbNet_destroy $tie
      }
      $input connect $previous
      set output [$partition findITerm "scan_out\[$index\]"]
      set from [list [[$output getBBox] xMin] [[$output getBBox] yMin]]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${owner}_scan_out_$index"]
        $output connect $previous
      }
      incr count
    }
    connect_scan_out $chain $previous
    dict set lengths $chain $count
  }
  return $lengths
}

# combinational cells between a port and the registers or partitions behind it
proc fanin_cells {port_name} {
  set block [ord::get_db_block]
  set cells {}
  set nets [list [[$block findBTerm $port_name] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [$inst getMaster] eq "" || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL" || [lsearch -exact $cells $inst] >= 0} {
        continue
      }
      lappend cells $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cells
}

proc bterm_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# instances in the order of a walk that always steps to the nearest one left
proc nearest_first {from instances} {
  set points {}
  foreach inst $instances {
    lappend points [concat [$inst getLocation] [list $inst]]
  }
  return [nearest_tour $points {*}$from]
}

# a repair step on nets that are otherwise kept from repair
proc with_kept_open {script} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      lappend kept $net
      $net setDoNotTouch 0
    }
  }
  uplevel 1 $script
  foreach net $kept {
    $net setDoNotTouch 1
  }
}

# hold repair on nets that are otherwise kept from repair, except those in
# the dict closed
proc repair_hold_with_kept {margin buffer_percent delay_cells {closed {}}} {
  set kept {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && ![dict exists $closed [$net getName]]} {
      lappend kept $net
      $net setDoNotTouch 0
    }
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent
  set_dont_use $delay_cells
  foreach net $kept {
    $net setDoNotTouch 1
  }
  puts "hold repair: [llength $kept] kept nets open to hold buffers"
}

# nearest neighbour tour through points {x y item}, from x0 y0
proc nearest_tour {points x0 y0} {
  set tour {}
  set x $x0
  set y $y0
  while {[llength $points] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach point $points {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set point [lindex $points $best]
    set points [lreplace $points $best $best]
    lappend tour [lindex $point 2]
    lassign $point x y
  }
  return $tour
}

# a net that lost its last load takes its repair buffers with it
proc remove_dangling {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return 0
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return [expr {1 + [remove_dangling $input]}]
}

# leaves of a clock tree below a net, as {mean arrival, flops, leaf nets},
# the later-clocked branch of each fork first
proc tree_leaves {net leaves arrivals} {
  set branches {}
  set own 0
  set own_sum 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $arrivals [$inst getName]]} {
      incr own
      set own_sum [expr {$own_sum + [dict get $arrivals [$inst getName]]}]
    } elseif {[regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set branch [tree_leaves [$output getNet] $leaves $arrivals]
        if {[lindex $branch 1] > 0} {
          lappend branches $branch
        }
      }
    }
  }
  if {$own > 0 && [dict exists $leaves [$net getName]]} {
    lappend branches [list [expr {$own_sum / $own}] $own [list [$net getName]]]
  }
  set count 0
  set sum 0.0
  set order {}
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lassign $branch arrival size nets
    incr count $size
    set sum [expr {$sum + $arrival * $size}]
    lappend order {*}$nets
  }
  return [list [expr {$count > 0 ? $sum / $count : 0.0}] $count $order]
}

# Once the tree is built, each clock's chains are stitched again leaf by
# leaf, because a link between two flops of one leaf sees no skew and
# needs no hold cell. Between leaves, hold reads the capture's late
# arrival against the launch's early one, so the derates of every buffer
# below the last one they share count as skew, more than the leaves' own
# spread (11 of the 17 ps between two port leaves that share only the top
# three buffers). The leaves are therefore taken in the order of a walk
# down the tree, so that a step goes to a near relative, and each fork's
# later-clocked branch is walked first, so that steps go from later to
# earlier leaves.
proc restitch_scan_by_leaf {chains} {
  set block [ord::get_db_block]
  set by_clock {}
  foreach {chain clock} $chains {
    dict lappend by_clock $clock $chain
  }
  set freed {}
  set lengths {}
  set steps 0
  set later 0
  dict for {clock chain_ids} $by_clock {
    set leaves [dict create]
    set arrivals [dict create]
    foreach inst [scan_flops_of_clock $clock] {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [$block findInst [get_full_name [$pin instance]]]
      if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        dict set arrivals [$inst getName] [get_property $pin arrival_min_rise]
      }
    }
    dict for {leaf members} $leaves {
      set sum 0.0
      foreach inst $members {
        set sum [expr {$sum + [dict get $arrivals [$inst getName]]}]
      }
      set leaf_arrival($leaf) [expr {$sum / [llength $members]}]
    }

    # leaves in tree order, flops in a tour inside each leaf
    set root [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]] getNet]
    set walk [lindex [tree_leaves $root $leaves $arrivals] 2]
    if {[llength $walk] != [dict size $leaves]} {
      error "tree walk of $clock reached [llength $walk] of its [dict size $leaves] scan leaves"
    }
    lassign [bterm_location "scan_in\[[lindex $chain_ids 0]\]"] x y
    set ordered {}
    foreach leaf $walk {
      set tour [nearest_first [list $x $y] [dict get $leaves $leaf]]
      lassign [[lindex $tour end] getLocation] x y
      lappend ordered {*}$tour
    }

    set total [llength $ordered]
    set parts [llength $chain_ids]
    set index 0
    foreach chain $chain_ids {
      set size [expr {($total - $index) / $parts}]
      incr parts -1
      set members [lrange $ordered $index [expr {$index + $size - 1}]]
      incr index $size
      set previous [port_net "scan_in\[$chain\]"]
      set previous_leaf ""
      foreach inst $members {
        set iterm [$inst findITerm SI]
        set old [$iterm getNet]
        if {$old ne "NULL"} {
          $iterm disconnect
          lappend freed $old
        }
        $iterm connect $previous
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $previous_leaf} {
          incr steps
          if {$previous_leaf ne "" && $leaf_arrival($leaf) > $leaf_arrival($previous_leaf)} {
            incr later
          }
        }
        set previous_leaf $leaf
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $previous
        }
      }
      set tail [[$block findInst "scan_out_buffer_$chain"] findITerm A]
      set old [$tail getNet]
      if {$old ne "NULL"} {
        $tail disconnect
        lappend freed $old
      }
      $tail connect $previous
      dict set lengths $chain [llength $members]
    }
  }
  set removed 0
  foreach net [lsort -unique $freed] {
    if {[$block findNet [$net getName]] ne "NULL"} {
      incr removed [remove_dangling $net]
    }
  }
  puts "scan chains by leaf: $lengths, $steps steps between leaves, $later of them to a later leaf, $removed buffers freed"
  return $lengths
}

# worst hold slack of the paths that the options select, over corners
proc worst_hold_slack {corners args} {
  set slack 1e9
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -endpoint_path_count 1 {*}$args] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
  }
  return $slack
}

# A partition's clock pin gets buffers, one at a time, while that raises
# the lesser of the worst hold slacks at its outputs and at its inputs over
# the corners given; a buffer that does not is taken out again.
proc center_hold_window {name pin_name clock corners cell limit} {
  set block [ord::get_db_block]
  set clock_object [get_clocks $clock]
  set outputs [get_pins -filter "direction == output" $name/*]
  set inputs [get_pins -filter "direction == input" $name/*]
  set x [iterm_position $name $pin_name x]
  set y [iterm_position $name $pin_name y]
  set added 0
  while {$added < $limit} {
    set out [worst_hold_slack $corners -from $clock_object -through $outputs -to $clock_object]
    set in [worst_hold_slack $corners -from $clock_object -to $inputs]
    set before [expr {min($in, $out)}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $name/$pin_name] \
      -location [list $x [expr {$y - 1.0}]] -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
    [[[$block findInst $name] findITerm $pin_name] getNet] setSigType CLOCK
    set out_after [worst_hold_slack $corners -from $clock_object -through $outputs -to $clock_object]
    set in_after [worst_hold_slack $corners -from $clock_object -to $inputs]
    if {min($in_after, $out_after) <= $before} {
      remove_buffers $buffer
      break
    }
    incr added
    puts [format "clock delay %s/%s: %d buffers, worst hold: outputs %.1f to %.1f ps, inputs %.1f to %.1f ps" \
      $name $pin_name $added $out $out_after $in $in_after]
  }
  return $added
}

# a buffer beside every port pin whose net reaches logic or a partition's pin
# without one; returns the nets that changed
proc buffer_ports_at_pins {prefix} {
  global input_port_buffer output_port_buffer
  set block [ord::get_db_block]
  set changed {}
  set buffered 0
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
    set buffer [odb::dbInst_create $block $buffer_master "${prefix}_input_buffer_$index"]
    set inner [odb::dbNet_create $block "${prefix}_input_net_$index"]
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
    incr buffered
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
    if {$driver eq "" || [regexp {^(BUF|HB)} [$driver getName]]} {
      continue
    }
    # the port keeps its net and its name, and the logic moves to a new one
    set index [llength $changed]
    set buffer [odb::dbInst_create $block $output_buffer_master "${prefix}_output_buffer_$index"]
    set inner [odb::dbNet_create $block "${prefix}_output_net_$index"]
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
    incr buffered
  }
  puts "$prefix: $buffered ports buffered at their pins"
  return $changed
}

# the tie cell behind a net through buffers and inverters, or ""
proc constant_source {net} {
  set inverted 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master_name [[$driver getMaster] getName]
    if {[regexp {^TIE(HI|LO)(.*)$} $master_name -> value rest]} {
      if {$inverted} {
        set value [expr {$value eq "HI" ? "LO" : "HI"}]
      }
      return TIE$value$rest
    }
    if {[string match "INV*" $master_name]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match "BUF*" $master_name]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# a net left without loads goes with its driver, and so on back through
# buffers, inverters and ties
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
    return
  }
  set input [$driver findITerm A]
  set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input_net ne "NULL"} {
    remove_unloaded $input_net
  }
}

# Repair gives each macro pin held at a constant its own tie cell, and the
# register files' mask and spare data pins made 369 ties of a channel.
# Pins of one macro held at one value share a tie instead, in runs of
# neighbours along the pin edge at most group_size pins and gap_um apart.
# Each run's tie stands outside the edge beside its middle pin, and its net
# is dont_touch, since repair would part it again. Returns the tie count.
proc share_macro_ties {group_size gap_um separation_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set old_nets {}
  set added 0
  foreach inst $macros {
    array unset held
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal]} {
        continue
      }
      set tie_name [constant_source $net]
      if {$tie_name ne ""} {
        lassign [$iterm getAvgXY] found x y
        lappend held($tie_name) [list $y $x $iterm]
        lappend old_nets $net
      }
    }
    set box [$inst getBBox]
    foreach master_name [lsort [array names held]] {
      set master [[ord::get_db] findMaster $master_name]
      set output [expr {[string match "TIEHI*" $master_name] ? "H" : "L"}]
      set runs {}
      set run {}
      set last_y ""
      foreach pin [lsort -integer -index 0 $held($master_name)] {
        set y [lindex $pin 0]
        if {[llength $run] == $group_size || ($last_y ne "" && $y - $last_y > $gap_um * $dbu)} {
          lappend runs $run
          set run {}
        }
        lappend run $pin
        set last_y $y
      }
      lappend runs $run
      foreach run $runs {
        lassign [lindex $run [expr {[llength $run] / 2}]] y x
        set name "[$inst getName]_tie_$added"
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm $output] connect $net
        foreach pin $run {
          set iterm [lindex $pin 2]
          $iterm disconnect
          $iterm connect $net
        }
        set gap [expr {round($separation_um * $dbu)}]
        if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
          set tie_x [expr {[$box xMin] - $gap - [$master getWidth]}]
        } else {
          set tie_x [expr {[$box xMax] + $gap}]
        }
        $tie setLocation $tie_x [expr {$y - [$master getHeight] / 2}]
        $tie setPlacementStatus PLACED
        $net setDoNotTouch 1
        incr added
      }
    }
  }
  foreach net [lsort -unique $old_nets] {
    remove_unloaded $net
  }
  return $added
}
