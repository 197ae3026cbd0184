source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl

read_db $out/place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.25

global_route -congestion_report_file $out/reports/route_congestion.rpt -allow_congestion -verbose

# wires that cross a north-south cut, against the free tracks along it
proc cut_use {layer_name x y_low y_high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set wires 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[$guide getLayer] ne $layer} {
        continue
      }
      set box [$guide getBox]
      if {[$box xMin] < $x && [$box xMax] > $x && [$box yMin] >= $y_low && [$box yMax] <= $y_high} {
        incr wires
      }
    }
  }
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box yMax] > $y_low && [$box yMin] < $y_high} {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  set tracks 0
  foreach track [track_positions $layer_name] {
    if {$track < $y_low || $track > $y_high} {
      continue
    }
    set open 1
    foreach range $blocked {
      if {$track > [lindex $range 0] && $track < [lindex $range 1]} {
        set open 0
        break
      }
    }
    incr tracks $open
  }
  return [list $wires $tracks]
}

# M6 over the first channel, where the links to channels 1 and 2 cross it,
# and the spine under the second channel, where channel 3's link runs
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [[$block findInst u_ch0] getBBox]
lassign [cut_use M6 [expr {([$channel xMin] + [$channel xMax]) / 2}] [$channel yMin] [$channel yMax]] crossing free
set spine_cut [expr {([[[$block findInst u_ch1] getBBox] xMin] + [[[$block findInst u_ch1] getBBox] xMax]) / 2}]
set spine_use {}
foreach layer_name {M2 M4 M6} {
  lassign [cut_use $layer_name $spine_cut 0 [expr {round($spine_height * $dbu)}]] wires tracks
  lappend spine_use $layer_name $wires $tracks
}

# overflow in the spine from the congestion report
set spine_top [expr {$spine_height}]
set spine_overflow 0
set spine_gcells 0
set all_overflow 0
set report [open $out/reports/route_congestion.rpt]
set excess 0
foreach line [split [read $report] "\n"] {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    set excess [expr {max($usage - $capacity, 0)}]
    incr all_overflow $excess
  }
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2] && $y2 <= $spine_top + 1e-3} {
    incr spine_overflow $excess
    incr spine_gcells
  }
}
close $report

set figures [list m6_wires_over_u_ch0 $crossing m6_free_tracks_over_u_ch0 $free \
  m6_use_over_u_ch0_pct [format %.1f [expr {100.0 * $crossing / max($free, 1)}]]]
foreach {layer_name wires tracks} $spine_use {
  lappend figures spine_[string tolower $layer_name]_wires $wires spine_[string tolower $layer_name]_free_tracks $tracks
}
lappend figures overflow_total $all_overflow overflow_spine $spine_overflow overflow_spine_gcells $spine_gcells
set summary [open $out/reports/route_summary.txt w]
foreach {name value} $figures {
  puts $summary "$name $value"
}
close $summary
puts "summary route: $figures"

write_db $out/route.odb
