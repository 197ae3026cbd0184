set level $::env(LEVEL)
set out $::env(OUT)
set flow_dir $::env(FLOW_DIR)
set pnr_dir $::env(PNR_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(PNR_THREADS)

source $flow_dir/common/settings.tcl
source $flow_dir/$level/settings.tcl

# libraries of each corner that the stage times
set corners $::env(CORNERS)
array set corner_tag {slow SS typical TT fast FF}
define_corners {*}$corners
foreach corner $corners {
  set tag $corner_tag($corner)
  foreach vt {LVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    foreach group {SIMPLE AO OA} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  # the register files have a typical view only
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
