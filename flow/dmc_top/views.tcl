source $::env(FLOW_DIR)/dmc_top/corners.tcl

read_db $out/final.odb
set block [ord::get_db_block]

# abstract
# The layout's VDD and VSS pins are only the ends of rails and straps at the
# die edge. Every M8 and M9 strap is made a pin as well, so that the chip's
# grid can land anywhere on them. This session does not write the database.
if {$::env(VIEW) eq "lef"} {
  set tech [ord::get_db_tech]
  set supply_layers [list [$tech findLayer M8] [$tech findLayer M9]]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no $net_name net in $out/final.odb"
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
      set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set count 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [lsearch -exact $supply_layers [$box getTechLayer]] < 0} {
          continue
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr count
      }
    }
    if {$count == 0} {
      error "no M8 or M9 strap on $net_name"
    }
    puts "supply pin $net_name: $count shapes on M8 and M9"
  }
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  exit
}

# timing model of one corner
# As for the partitions, the model is timed without the input driving cell,
# which would otherwise count into every arc and hide hold at the chip.
set corner [lindex $corners 0]
set source [open $::env(SDC)]
set filtered [open $out/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "*set_driving_cell*" $line]} {
    puts $filtered $line
  }
}
close $source
close $filtered
set ::clock_tree_built 1
read_sdc $out/views_$corner.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/views_$corner.spef
read_spef $out/views_$corner.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
