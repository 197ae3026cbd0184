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
# the M4 width that M4.W.3 forbids, and pdngen's V4 arrays onto them repeat
# that height in their M4. Each such array is drawn again with its M4 as
# tall as its cuts. M4 covers over the pins had met the signal pins 24 nm
# beyond the pins' ends (M4.S.2, top-layout-4) or, cut short, bent around
# the pins (M4.AUX.3, signoff-strip-1).
set m4 [[ord::get_db_tech] findLayer M4]
set block [ord::get_db_block]
set trimmed [dict create]
foreach via [$block getVias] {
  set m4_box ""
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m4 && [$box getDY] == 4 * [$m4 getWidth]} {
      set m4_box $box
    }
  }
  if {$m4_box eq ""} {
    continue
  }
  set trim [odb::dbVia_create $block "[$via getName]_pin"]
  foreach box [$via getBoxes] {
    if {$box eq $m4_box} {
      odb::dbBox_create $trim $m4 [$box xMin] [expr {-[$m4 getWidth] / 2}] [$box xMax] [expr {[$m4 getWidth] / 2}]
    } else {
      odb::dbBox_create $trim [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set trimmed [$via getName] $trim
}
set replaced 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL" || ![dict exists $trimmed [[$box getBlockVia] getName]]} {
        continue
      }
      lassign [$box getViaXY] x y
      odb::dbSBox_create $swire [dict get $trimmed [[$box getBlockVia] getName]] $x $y [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr replaced
    }
  }
}
puts "register file pin vias drawn with M4 as tall as their cuts: $replaced"

set stack_pins [add_stack_pins M5]
puts "supply pins at stack points: $stack_pins"
