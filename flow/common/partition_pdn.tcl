add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $partition_strap_width -spacing $partition_strap_spacing \
  -pitch $partition_strap_pitch -offset $partition_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
if {[info exists rail_via_columns]} {
  add_pdn_connect -grid core -layers {M2 M5} -max_columns $rail_via_columns
} else {
  add_pdn_connect -grid core -layers {M2 M5}
}

# macro M4 pins to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# The register files' M4 supply pins are 96 nm tall, an even multiple of
# the M4 width (M4.W.3), and each V4 array onto them repeats that height.
# Every such pin gets an M4 cover 12 nm larger at top and bottom, 120 nm.
# The covers stop 48 nm short of the pins' ends, because the macros' signal
# pins stand 24 nm beyond them, under the 40 nm of M4.S.2 (top-layout-4).
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set cover_margin [expr {round(0.012 * [$block getDbUnitsPerMicron])}]
set cover_inset [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
set covers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] inst_x inst_y
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] < 0} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $m4 || [$box yMax] - [$box yMin] != 4 * [$m4 getWidth]} {
          continue
        }
        if {$mirrored} {
          set x_low [expr {$inst_x + [$master getWidth] - [$box xMax]}]
          set x_high [expr {$inst_x + [$master getWidth] - [$box xMin]}]
        } else {
          set x_low [expr {$inst_x + [$box xMin]}]
          set x_high [expr {$inst_x + [$box xMax]}]
        }
        odb::dbSBox_create $swire $m4 [expr {$x_low + $cover_inset}] [expr {$inst_y + [$box yMin] - $cover_margin}] \
          [expr {$x_high - $cover_inset}] [expr {$inst_y + [$box yMax] + $cover_margin}] STRIPE
        incr covers
      }
    }
  }
}
puts "register file supply pins covered: $covers"

set stack_pins [add_stack_pins M5]
puts "supply pins at stack points: $stack_pins"
