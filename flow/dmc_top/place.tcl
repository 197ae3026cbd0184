source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl

read_db $out/floorplan.odb
read_sdc $::env(SDC)
run_hook dmc_top_place
source $platform/setRC.tcl
# The top's long nets run east and west on M6 over the partitions and
# north and south on M7, and the average of all layers made repair chain
# small buffers through the gaps.
set_wire_rc -signal -layers {M6 M7}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers

# global placement of the top's own cells
# Timing-driven placement buffered the links in whatever margin was free,
# far off their path, so the top is placed by wire length and repaired after.
global_placement -density $place_density

# port buffers
# Sign-off wants a buffer at every port. Placed here rather than in the ECO
# stage, their delay counts in hold repair: added after it, 2,253 of them
# came on top of about 900 hold cells before the same ports (top-layout-3).
# They stand at their pins; placed by global placement, the host ports'
# buffers spread from the west margin and took 7,589 repair buffers.
buffer_ports_at_pins port

# scan chains through the top and the partitions
set chain_lengths [stitch_top_chains $top_chains $partition_chains $top_chain_window]
puts "scan chains: $chain_lengths"

# Each station drives up to a partition's width of M6 with no site for a
# repeater on the way, so the inverter behind each station register, which
# drives the link, is made strong before repair.
set strong [[ord::get_db] findMaster $station_driver]
set stations 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string first $station_prefix [string map {\\ {}} [$inst getName]]] != 0
      || ![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set loads [lsearch -all -inline -not [[[$inst findITerm QN] getNet] getITerms] [$inst findITerm QN]]
  foreach load $loads {
    if {[string match "INV*" [[[$load getInst] getMaster] getName]]} {
      [$load getInst] swapMaster $strong
      incr stations
    }
  }
}
puts "stations: $stations link drivers on $station_driver"

# The link nets between a gap's stations and the partitions have no site
# for a repeater, and repair put its buffers in the spine, which drew the
# links down into it; these nets keep their single strong driver.
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set partition 0
  set gap 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set partition 1
    } elseif {[$inst getGroup] ne "NULL" && [string match "gap*" [[$inst getGroup] getName]]} {
      set gap 1
    }
  }
  if {$partition && $gap} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "link nets kept from repair: $kept"

# The regions only steer global placement. The legalizer keeps every cell
# that is in no group out of them, and repair's buffers then went to the
# far gaps, up to 366 um from their nets.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# reset stages of each channel
# The last stage stands in the spine under the channel's reset pins, the
# first halfway between it and the reset pipeline's head.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set head ""
foreach inst [$block getInsts] {
  if {[string match $reset_head_pattern [string map {\\ {}} [$inst getName]]]} {
    set head $inst
    break
  }
}
if {$head eq ""} {
  error "no register matches $reset_head_pattern"
}
lassign [$head getLocation] head_x head_y
set moved 0
foreach {channel link} $reset_stage_links {
  set pin_x [iterm_position $channel core_rst x]
  set last_x [expr {round($pin_x * $dbu)}]
  set last_y [expr {round(($spine_height - 2.0) * $dbu)}]
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "$link.u_reset_last." $name] == 0} {
      $inst setLocation $last_x $last_y
    } elseif {[string first "$link.u_reset_mid." $name] == 0} {
      $inst setLocation [expr {($head_x + $last_x) / 2}] [expr {($head_y + $last_y) / 2}]
    } else {
      continue
    }
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "reset stages placed: $moved"

# repair and legalize
estimate_parasitics -placement
repair_tie_fanout -separation 2 $tie_low/L
repair_tie_fanout -separation 2 $tie_high/H
repair_design -max_wire_length $max_wire_length
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
report_tns
report_wns

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v
