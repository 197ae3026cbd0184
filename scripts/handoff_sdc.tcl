if {$::env(LEVEL) eq "dmc_top"} {
  source $::env(FLOW_DIR)/dmc_top/corners.tcl
} else {
  source $::env(FLOW_DIR)/common/setup_corners.tcl
}

read_db $out/final.odb

# the constraints read the mode from sign-off's variable
set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 3 $::env(HANDOFF_SDC)
