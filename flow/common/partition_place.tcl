source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl

read_db $out/floorplan.odb
read_sdc $::env(SDC)
# Link outputs are sized for the top's wire to their station, which the
# constraints' port load leaves out.
set_load $link_output_load [get_ports -filter "direction == output" $link_output_ports]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# port buffers
buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs -buffer_cell $output_port_buffer

# global placement
global_placement -timing_driven -density $place_density

# scan chains by location
set chain_lengths [stitch_scan_chains $scan_chains $scan_band_height]
puts "scan chains: $chain_lengths"

# Later repair rebuilt a cone onto core_rst and left it without its buffer
# (signoff-channel-3), so a net between an input and its buffer alone is
# kept. Chain ends that the stitching put on a port net stay open to hold
# repair, and outputs stay open to slew repair on the way to their pins.
foreach port [all_inputs -no_clocks] {
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set load [[lindex [$net getITerms] 0] getInst]
  if {[string match "BUF*" [[$load getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}

# repair and legalize
estimate_parasitics -placement
repair_tie_fanout -separation 2 $tie_low/L
repair_tie_fanout -separation 2 $tie_high/H
if {[info exists macro_tie_group]} {
  puts "macro ties: [share_macro_ties $macro_tie_group $macro_tie_gap 2.0]"
}
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
source $flow_dir/common/place_checks.tcl

estimate_parasitics -placement
report_stage place
report_tns
report_wns

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v

# congestion
global_route -congestion_report_file $out/reports/place_congestion.rpt -allow_congestion
