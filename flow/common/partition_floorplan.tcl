source $::env(FLOW_DIR)/common/setup.tcl
source $flow_dir/common/procs.tcl

read_verilog $::env(NETLIST)
link_design -hier $level
read_sdc $::env(SDC)
set_dont_use $dont_use_cells

# outline from the synthesized area with scan
set cell_area [scan_cell_area]
set macro_area [macro_area]
set core_width [snap_up [expr {($cell_area * (1 + $placement_growth) + $macro_area) / $target_utilization / $core_height}] $outline_grid]
if {[info exists min_core_width] && $core_width < $min_core_width} {
  puts [format "outline: %.3f um widened to the macro row's %.3f um" $core_width $min_core_width]
  set core_width $min_core_width
}
puts [format "outline: cells %.1f um2 with scan, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]
initialize_floorplan -die_area [list 0 0 $core_width $core_height] -core_area [list 0 0 $core_width $core_height] -site $site
source $platform/openRoad/make_tracks.tcl

if {[file exists $flow_dir/$level/macros.tcl]} {
  source $flow_dir/$level/macros.tcl
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/common/partition_pdn.tcl
source $flow_dir/$level/pins.tcl

# scan flops, stitched after global placement
set swapped [swap_scan_flops]
puts "scan: $swapped flops swapped"

write_db $out/floorplan.odb
write_def $out/floorplan.def
report_design_area
