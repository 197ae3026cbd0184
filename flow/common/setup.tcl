set level $::env(LEVEL)
set out $::env(OUT)
set flow_dir $::env(FLOW_DIR)
set pnr_dir $::env(PNR_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(PNR_THREADS)

source $flow_dir/common/settings.tcl
source $flow_dir/$level/settings.tcl

# libraries at the slow corner
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
foreach abstract $partition_abstracts {
  read_lef $abstract
}
foreach model $partition_models {
  read_liberty $model
}
