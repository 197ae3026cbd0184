source $::env(FLOW_DIR)/common/setup_corners.tcl

# partitions' views of each corner, or their copies with the mean clock
# arrival as clock tree path for the tree
if {![info exists partition_view_kind]} {
  set partition_view_kind ""
}
foreach view $partition_views {
  read_lef $pnr_dir/$view/$view.lef
  foreach corner $corners {
    read_liberty -corner $corner $pnr_dir/$view/${view}_$corner$partition_view_kind.lib
  }
}
