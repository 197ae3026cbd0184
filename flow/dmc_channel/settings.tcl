# floorplan
set target_utilization 0.53
set placement_growth 0.25
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
set partition_abstracts {}
set partition_models {}

# macros, west to east along the south edge
set macro_row {
  u_queue_payload R0
  u_wbuf_lo       MY
  u_wbuf_hi       R0
  u_rbuf_lo       MY
  u_rbuf_hi       R0
}
set macro_halo 1.0
set min_row_length 14.0

# routing
set signal_layers M2-M5

# pins
set phy_pin_order $flow_dir/dmc_channel/phy_pins.txt
set pin_layer_horizontal M4
set pin_layer_vertical M5

# scan chains by clock
set scan_chains {
  0 core_clk
  1 core_clk
  2 ring_clk
}

# placement
set link_output_ports {xb_* ring_out_*}
set link_output_load 20.0
set place_density 0.60
