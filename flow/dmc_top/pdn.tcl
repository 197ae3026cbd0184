add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set stack_cut_pitch 0.08

# the M8 straps run through the partitions' stack points
set m8_offset [expr {fmod($spine_height + $stack_offset(VDD), $stack_pitch)}]
set m8_spacing [expr {$stack_offset(VSS) - $stack_offset(VDD) - $m8_width}]

# top rows, M8 and M9 over the whole strip
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset $partition_strap_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $stack_pitch -offset $m8_offset \
  -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# V6 and V7 cuts are 32 nm with 45 nm between them (V6-V7 design rules),
# so pdngen's default arrays are too dense; 80 nm keeps V5 legal as well
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions, joined at their M5 stack points
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {dmc_port dmc_channel}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch [list $stack_cut_pitch $stack_cut_pitch]

pdngen

# power enters on M9 over the bump pads, VDD and VSS in a checkerboard; the
# feed points for the drop analysis lie on each pad's own M9 straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m9 [[ord::get_db_tech] findLayer M9]
set strip_width [expr {[$die dx] / double($dbu)}]
set strip_height [expr {[$die dy] / double($dbu)}]
set sources [dict create VDD {} VSS {}]
set columns [expr {int($strip_width / $bump_pitch)}]
set rows [expr {int($strip_height / $bump_pitch)}]
set x_start [expr {($strip_width - ($columns - 1) * $bump_pitch) / 2}]
set y_start [expr {($strip_height - ($rows - 1) * $bump_pitch) / 2}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x_pad [expr {$x_start + $column * $bump_pitch}]
    set y_pad [expr {$y_start + $row * $bump_pitch}]
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m9} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        if {abs($x - $x_pad) > $bump_pad / 2} {
          continue
        }
        for {set y [expr {$y_pad - $bump_pad / 2}]} {$y <= $y_pad + $bump_pad / 2 + 1e-6} {set y [expr {$y + 2.0}]} {
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
}
set file [open $out/power_sources.toml w]
puts $file "# feed points on the bump pads, written by flow/dmc_top/pdn.tcl"
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  if {[llength [dict get $sources $net_name]] == 0} {
    error "no feed point for $net_name"
  }
  puts $file "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $file
puts "power sources: [llength [dict get $sources VDD]] on VDD, [llength [dict get $sources VSS]] on VSS, bumps $columns x $rows at $bump_pitch um"
