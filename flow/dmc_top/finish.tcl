source $::env(FLOW_DIR)/dmc_top/corners.tcl
source $flow_dir/common/procs.tcl

# stream, with the partitions' own streams merged in
set stream_command [list $::env(PYTHON_EXE) $flow_dir/common/stream_gds.py \
  --def $out/final.def --tech $platform/KLayout/asap7.lyt --allow-empty $stream_allow_empty --out $out/final.gds \
  --lef $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L SL} {
  lappend stream_command --lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $partition_views {
  lappend stream_command --lef $pnr_dir/$view/$view.lef --gds $pnr_dir/$view/final.gds
}
foreach vt {L SL} {
  lappend stream_command --gds $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
puts [exec {*}$stream_command 2>@1]

# timing on extracted wires at every corner
read_db $out/final.odb
drt::check_drc -output_file $out/reports/final_drc.rpt
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
foreach corner $corners {
  report_checks -path_delay min_max -scenes $corner -group_path_count 5 -digits 1 > $out/reports/final_$corner.rpt
  report_clock_skew -scenes $corner
  report_clock_skew -hold -scenes $corner
  report_clock_latency -scenes $corner
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner > $out/reports/final_limits_$corner.rpt
}
report_stage final
report_tns
report_wns
