set partition_view_kind _tree
source $::env(FLOW_DIR)/dmc_top/corners.tcl
source $flow_dir/common/procs.tcl

read_db $out/place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -signal -layers {M6 M7}
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# clock tree
# The partitions' views give their clock pins the insertion delay of their
# own trees, and the top's registers are balanced against it. The copies read
# here give the mean arrival over the partition's registers: the views'
# own clock tree paths, from the earliest and latest register, put the top's
# registers up to 40 ps after the channels' mean at SS (top-layout-4).
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -max_sink_slew $cts_max_sink_slew

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach corner $corners {
  report_clock_skew -scenes $corner
  report_clock_latency -scenes $corner
}
report_stage cts_tree

# scan enable tree with the case lifted
unset_case_analysis [get_ports $case_held_ports]
repair_design -slew_margin $case_held_slew_margin
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# setup at the slow corner
# Hold waits for global routing: there the stations' clock branches came
# out 108 ps later than estimated here and the partitions' clock pins
# 54 ps later, so hold repaired here was spent on misses that routing moves.
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_buffer_removal
detailed_placement
check_placement -verbose

estimate_parasitics -placement
file mkdir $out/reports
foreach corner $corners {
  report_clock_skew -scenes $corner
  report_clock_skew -hold -scenes $corner
  report_clock_latency -scenes $corner
  report_checks -path_delay min_max -scenes $corner -group_path_count 5 -digits 1 > $out/reports/cts_$corner.rpt
}
report_stage cts
report_tns
report_wns

write_db $out/cts.odb
write_def $out/cts.def
