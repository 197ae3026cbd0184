source $::env(FLOW_DIR)/dmc_top/corners.tcl
source $flow_dir/common/procs.tcl

read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

global_route -congestion_report_file $out/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage global_route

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
# global_route stops on overflow, and writes no report when it has none
set lines {}
if {[file exists $out/reports/route_congestion.rpt]} {
  set report [open $out/reports/route_congestion.rpt]
  set lines [split [read $report] "\n"]
  close $report
}
set excess 0
foreach line $lines {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
    set excess [expr {max($usage - $capacity, 0)}]
    incr all_overflow $excess
  }
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2] && $y2 <= $spine_top + 1e-3} {
    incr spine_overflow $excess
    incr spine_gcells
  }
}

set figures [list m6_wires_over_u_ch0 $crossing m6_free_tracks_over_u_ch0 $free \
  m6_use_over_u_ch0_pct [format %.1f [expr {100.0 * $crossing / max($free, 1)}]]]
foreach {layer_name wires tracks} $spine_use {
  lappend figures spine_[string tolower $layer_name]_wires $wires spine_[string tolower $layer_name]_free_tracks $tracks
}
lappend figures overflow_total $all_overflow overflow_spine $spine_overflow overflow_spine_gcells $spine_gcells
set summary [open $out/reports/link_cuts.txt w]
foreach {name value} $figures {
  puts $summary "$name $value"
}
close $summary
puts "link cuts: $figures"

# repair on the global routes
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap -skip_buffer_removal
# Hold waits for the extracted routes: global routing read the stations'
# clock about 50 ps later than extraction does, and hold cells placed here
# left PHY outputs 88 ps past their hold limit at FF (top-layout-2).
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
foreach corner $corners {
  report_clock_skew -scenes $corner
  report_clock_latency -scenes $corner
}
report_stage global_route_repair

# antennas
# The kit's LEF has no antenna rules, so the check finds nothing to repair.
check_antennas -report_file $out/reports/antenna_global.rpt

# detailed route
detailed_route -output_drc $out/reports/route_drc_first.rpt -droute_end_iter $droute_iterations -verbose 1
write_db $out/droute.odb

# slew and hold on the extracted routes
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef $out/route.spef
report_stage detailed_route
global_route -start_incremental

# partitions' clock pins later by their hold windows
# The tree balances the top's registers against a partition's latest
# insertion delay, so on the extracted routes the channels' outputs (their
# links' stations and the PHY outputs) missed hold by up to 18 ps at FF
# while their inputs kept 22 ps and more (top-layout-3). One BUFx4 before
# each channel's clock pin took the misses at FF from 400 to 79.
foreach {name pin_name} $clock_pin_windows {
  center_hold_window $name $pin_name $pin_name $corners $partition_clock_delay_cell 4
}
unset_case_analysis [get_ports $case_held_ports]
repair_design -max_wire_length $max_wire_length
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The reset's run to u_ch3 lost 50 ps from the global route to the
# extracted wires, so setup is repaired here too.
repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_buffer_removal
repair_hold_with_kept $routed_hold_margin $hold_buffer_percent $hold_delay_cells

# The shift pass times setup at 10 ns, so it could pad func paths: a hold
# cell and a port buffer resized to another took hostN_ready from +102 ps at
# SS to -32 ps. Cells and nets on func paths with less setup slack than
# shift_hold_setup_guard are kept from that pass.
set guarded_nets {}
set guarded_cells {}
foreach pin [get_pins -hierarchical -filter "direction == output" *] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack >= $shift_hold_setup_guard} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    dict set guarded_nets [$net getName] $net
    $net setDoNotTouch 1
  }
  set inst [$iterm getInst]
  if {![$inst isDoNotTouch]} {
    dict set guarded_cells [$inst getName] $inst
    $inst setDoNotTouch 1
  }
}
puts "shift hold guard: [dict size $guarded_nets] nets, [dict size $guarded_cells] cells under $shift_hold_setup_guard ps"

# In func the scan ports are false paths, so their hold into the first and
# out of the last flop of each chain is repaired in shift. Reading the SDC
# again keeps the false paths of func, so they are taken off first: sign-off
# read -72 ps from scan_in[0] without that.
set ::SIGNOFF_MODE shift
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
repair_hold_with_kept $routed_hold_margin $hold_buffer_percent $hold_delay_cells $guarded_nets
dict for {name net} $guarded_nets {
  $net setDoNotTouch 0
}
dict for {name inst} $guarded_cells {
  $inst setDoNotTouch 0
}
unset ::SIGNOFF_MODE
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Hold cells on the kept links drove their stations over the slew limit
# (0.47 ns at SS), so slew is repaired once more with those nets open.
with_kept_open {repair_design -max_wire_length $max_wire_length}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter $droute_iterations -verbose 1
check_antennas -report_file $out/reports/antenna.rpt

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# Database and DEF go out before any extraction, which would drop the
# router's patches.
write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route.spef
read_spef $out/route.spef
report_stage route
report_tns
report_wns
