if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl
} else {
  source $::env(FLOW_DIR)/common/setup_corners.tcl
}
source $flow_dir/common/procs.tcl

read_db $out/route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# slew on the extracted wires
# On the top, a few repair buffers and link drivers still drove wires over
# the slew limit once extracted (0.27 ns at SS), where global routing had
# read them under it. Their drivers are made stronger. The extraction drops
# the router's patches, which the route at the end puts back.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
read_spef $out/eco.spef
global_route -start_incremental
set block [ord::get_db_block]
set changed {}
set strong(BUF) [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set strong(INV) [[ord::get_db] findMaster INVx8_ASAP7_75t_L]
# Sign-off's extraction read one such net 5 ps worse than this one, so the
# drivers of nets within 10% of the 200 ps limit are made stronger too.
set_max_transition 180 [current_design]
with_output_to_variable slews {report_check_types -max_slew -violators}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach line [split $slews "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net eq ""} {
    continue
  }
  set db_net [$block findNet [get_full_name $net]]
  foreach iterm [$db_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [string range [[$inst getMaster] getName] 0 2]
    if {[info exists strong($kind)] && [$inst getMaster] ne $strong($kind)} {
      $inst swapMaster $strong($kind)
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend changed [$other getNet]
        }
      }
      puts "eco: [$inst getName] now [$strong($kind) getName] for the slew at $pin_name"
    }
  }
}

# ports without a buffer of their own
# The port placer leaves an input that drives a reset gate unbuffered, and
# core_rst of the channel reached its logic directly (signoff-channel-4).
# Sign-off counts a partition's pin as logic, and the top's PHY pins met
# their channels' pins directly.
lappend changed {*}[buffer_ports_at_pins eco]
global_connect

# reroute what changed, and every net's patches
remove_fillers
detailed_placement
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter $droute_iterations -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
puts "eco: [llength $changed] nets rerouted"

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
