set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]

# find each macro of the row by its instance name
set row {}
set macro_width_total 0.0
foreach {pattern orientation} $macro_row {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*${pattern}*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro row: $pattern matches [llength $found] macros"
  }
  set inst [lindex $found 0]
  lappend row [list $inst $orientation]
  set macro_width_total [expr {$macro_width_total + [[$inst getMaster] getWidth] / double($dbu)}]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $row]} {
  error "macro row holds [llength $row] of $macro_count macros"
}

# logic zones west of the row and wherever a pin edge faces a neighbour or
# the east end; where two back edges meet the macros stand side by side
proc pins_face {orientation} {
  return [expr {$orientation eq "MY" ? "east" : "west"}]
}
set zone_before {}
set previous ""
foreach item $row {
  set orientation [lindex $item 1]
  if {$previous eq "" || [pins_face $orientation] eq "west" || [pins_face $previous] eq "east"} {
    lappend zone_before 1
  } else {
    lappend zone_before 0
  }
  set previous $orientation
}
# Each macro's middle lies between a VSS and a VDD strap. The static drop
# is worst at a register file's middle, whose current reaches the straps
# along its M4 pins, and there it was halfway between two VDD straps
# (signoff-channel-3). A macro behind a neighbour moves east only, which
# leaves a gap of under one pitch between their back edges.
set strap_pair_middle [expr {$partition_strap_offset + ($partition_strap_width + $partition_strap_spacing) / 2}]
proc macro_positions {row zone_before zone_width} {
  global strap_pair_middle partition_strap_pitch site_width dbu
  set x 0.0
  set positions {}
  foreach item $row zone $zone_before {
    set half [expr {[[[lindex $item 0] getMaster] getWidth] / double($dbu) / 2}]
    if {$zone} {
      set x [expr {$x + $zone_width}]
      set steps [expr {round(($x + $half - $strap_pair_middle) / $partition_strap_pitch)}]
    } else {
      set steps [expr {ceil(($x + $half - $strap_pair_middle) / $partition_strap_pitch - 1e-6)}]
    }
    set x [expr {round(($strap_pair_middle + $steps * $partition_strap_pitch - $half) / $site_width) * $site_width}]
    lappend positions $x
    set x [expr {$x + 2 * $half}]
  }
  return [list $positions $x]
}

# The east end gets a zone only if the last macro's pins face it; else the
# last macro ends a halo from the edge, and the zones give up what the
# shifts onto strap pairs take.
set east_zone [expr {[pins_face [lindex $row end 1]] eq "east"}]
set zone_count [expr {[tcl::mathop::+ {*}$zone_before] + $east_zone}]
set zone_width [snap_down [expr {($core_width - $macro_width_total) / $zone_count}] $site_width]
while {1} {
  lassign [macro_positions $row $zone_before $zone_width] positions row_end
  set east_end [expr {$east_zone ? $row_end + $zone_width : $row_end + $macro_halo}]
  if {$east_end <= $core_width + 1e-6} {
    break
  }
  set zone_width [expr {$zone_width - $site_width}]
}
if {$zone_width - 2 * $macro_halo < $min_row_length} {
  error "macro row: zones of $zone_width um leave rows under $min_row_length um"
}
puts "macro row: $zone_count logic zones of $zone_width um"

foreach item $row x $positions {
  lassign $item inst orientation
  place_macro -macro_name [$inst getName] -location [list $x 0.0] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts [format "macro %-40s %-20s %s x %.3f" [$inst getName] [[$inst getMaster] getName] $orientation $x]
}
