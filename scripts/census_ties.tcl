source $::env(FLOW_DIR)/common/setup.tcl

read_db $::env(CENSUS_DB)
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use_cells

proc tie_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# ties through placement and repair_design alone, with no repair_tie_fanout
puts "census ties floorplan [tie_count]"
global_placement -density $place_density -keep_resize_below_overflow 0
puts "census ties global_placement [tie_count]"
estimate_parasitics -placement
repair_design
puts "census ties repair_design [tie_count]"
