# floorplan
set site asap7sc7p5t
# Both partitions share one height so that the strip is a single row; it
# is derived from the measured areas to keep the strip near 5.5 to 1.
set core_height 88.56
# eight sites and nine M5 tracks
set outline_grid 0.432
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set tie_high TIEHIx1_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L
# Freeing the cells of fractional drive here as well as in synthesis gave
# the channel 74 more cells than freeing them in synthesis alone
# (run inverters-1).
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* ICGx*DC_*}

# partition grid and the stack points the top lands on
set rail_width 0.018
set partition_strap_width 0.12
set partition_strap_spacing 0.072
set partition_strap_pitch 5.4
set partition_strap_offset 1.2
set stack_pitch 10.0
set stack_offset(VDD) 3.0
set stack_offset(VSS) 8.0
set stack_height 0.8

# scan
set scan_flop(DFFHQNx1) SDFHx1
set scan_flop(DFFHQNx2) SDFHx2
set scan_flop(DFFHQNx3) SDFHx3
set scan_flop(DFFHQx4) SDFHx4
set scan_exclude_modules {dmc_sync dmc_reset_sync}
set scan_exclude_patterns {*u_sync.* *u_core_sync.* *u_cold_sync.* *u_ring_sync.*}

# placement
set scan_band_height 5.4
set input_port_buffer BUFx2_ASAP7_75t_L
set output_port_buffer BUFx4_ASAP7_75t_L
