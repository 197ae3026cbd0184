source $::env(FLOW_DIR)/common/setup_corners.tcl

# partitions' views of each corner
foreach view $partition_views {
  read_lef $pnr_dir/$view/$view.lef
  foreach corner $corners {
    read_liberty -corner $corner $pnr_dir/$view/${view}_$corner.lib
  }
}
