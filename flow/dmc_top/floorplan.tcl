source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl

# The netlist reader takes no parameter override on a partition instance,
# and the partitions are hardened at their default queue depth, so the
# overrides are dropped from a copy of the netlist.
set source [open $::env(NETLIST)]
set text [read $source]
close $source
regsub -all {(dmc_channel|dmc_port)\s+#\(\s*(\.\w+\s*\([^()]*\)\s*,?\s*)+\)} $text {\1} text
set copy [open $out/netlist.v w]
puts -nonewline $copy $text
close $copy
read_verilog $out/netlist.v
link_design $level
read_sdc $::env(SDC)
set_dont_use $dont_use_cells

# strip outline from the partitions' abstracts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_width $west_margin
foreach name $partition_order {
  set master [[$block findInst $name] getMaster]
  set strip_width [expr {$strip_width + [$master getWidth] / double($dbu) + $partition_gap}]
}
set strip_width [expr {$strip_width - $partition_gap + $east_margin}]
set strip_height [expr {$spine_height + $core_height + $north_margin}]
puts [format "outline: strip %.3f x %.3f um, %.2f to 1" $strip_width $strip_height [expr {$strip_width / $strip_height}]]
initialize_floorplan -die_area [list 0 0 $strip_width $strip_height] -core_area [list 0 0 $strip_width $strip_height] -site $site
source $platform/openRoad/make_tracks.tcl

# partitions west to east over the spine
set x $west_margin
foreach name $partition_order {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $spine_height] -orientation R0
  $inst setPlacementStatus FIRM
  puts [format "partition %-6s %-12s x %.3f" $name [[$inst getMaster] getName] $x]
  set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $partition_gap}]
}

# The north margin over the port carries no wiring of its own, so its rows
# stop there. Over the channels the rows stay, for the hold buffers of the
# PHY inputs beside their pins.
set north_low [expr {round(($spine_height + $core_height) * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y < $north_low} {
    continue
  }
  set segments {}
  set start $row_x
  foreach name $north_rows_cut {
    set box [[$block findInst $name] getBBox]
    lappend segments [list $start [$box xMin]]
    set start [$box xMax]
  }
  lappend segments [list $start [[$row getBBox] xMax]]
  set site_master [$row getSite]
  set orientation [$row getOrient]
  set row_name [$row getName]
  odb::dbRow_destroy $row
  set index 0
  foreach segment $segments {
    lassign $segment low high
    set low [expr {int(ceil(double($low) / $site_step)) * $site_step}]
    set sites [expr {($high - $low) / $site_step}]
    if {$sites > 0} {
      odb::dbRow_create $block ${row_name}_$index $site_master $low $row_y $orientation HORIZONTAL $sites $site_step
      incr index
    }
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

source $flow_dir/dmc_top/pdn.tcl
source $flow_dir/dmc_top/pins.tcl

# scan flops, stitched after global placement
set swapped [swap_scan_flops]
puts "scan: $swapped flops swapped"

# regions for the stations and the top's own logic
set regions [dict create]
set y_low [expr {round($spine_height * $dbu)}]
set y_high [expr {round(($spine_height + $core_height) * $dbu)}]
for {set index 0} {$index < [llength $partition_order] - 1} {incr index} {
  set left [[$block findInst [lindex $partition_order $index]] getBBox]
  set right [[$block findInst [lindex $partition_order [expr {$index + 1}]]] getBBox]
  dict set regions gap$index [list [$left xMax] $y_low [$right xMin] $y_high]
}
dict set regions spine [list 0 0 [[$block getDieArea] xMax] $y_low]
foreach name $partition_order {
  set box [[$block findInst $name] getBBox]
  dict set regions spine_$name [list [$box xMin] 0 [$box xMax] $y_low]
}
dict set regions west [list 0 $y_low [expr {round($west_margin * $dbu)}] [[$block getDieArea] yMax]]
foreach {region prefixes} $top_regions {
  set box [dict get $regions $region]
  set db_region [odb::dbRegion_create $block $region]
  $db_region setRegionType INCLUSIVE
  odb::dbBox_create $db_region {*}$box
  set group [odb::dbGroup_create $db_region $region]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL"} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  # the inverter behind each station register keeps to its register
  foreach inst [$group getInsts] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && [$cell getGroup] eq "NULL" && [llength [lsearch -all -inline [lmap term [$cell getITerms] {$term isInputSignal}] 1]] == 1} {
          $group addInst $cell
          incr members
        }
      }
    }
  }
  # the ready gating stands with the reset synchronizers by the host pins
  if {$region eq "west"} {
    foreach name [ports_matching $west_gating] {
      foreach inst [fanin_cells $name] {
        if {[$inst getGroup] eq "NULL"} {
          $group addInst $inst
          incr members
        }
      }
    }
  }
  puts "region $region: $members cells"
  if {$members == 0} {
    error "region $region holds no cell"
  }
}

write_db $out/floorplan.odb
write_def $out/floorplan.def
report_design_area
