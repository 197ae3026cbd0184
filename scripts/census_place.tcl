source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl

read_db $::env(CENSUS_DB)
read_sdc $::env(SDC)
set_load $link_output_load [get_ports -filter "direction == output" $link_output_ports]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $signal_layers
set_global_routing_layer_adjustment $signal_layers 0.25

buffer_ports -inputs -buffer_cell $input_port_buffer
buffer_ports -outputs -buffer_cell $output_port_buffer

# the place stage's global placement, with the variant's options
global_placement -timing_driven -density $place_density {*}$::env(CENSUS_GPL_OPTIONS)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# then the stage's own repair, as it runs after the scan stitching
repair_design
report_worst_slack -max -digits 1
report_tns
report_design_area
write_def $::env(CENSUS_OUT)
