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

set stack_pins [add_stack_pins M5]
puts "supply pins at stack points: $stack_pins"
