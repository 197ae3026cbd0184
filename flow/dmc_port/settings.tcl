# floorplan
set target_utilization 0.50
set placement_growth 0.25
set macro_masters {}
set macro_halo 0.0
set partition_abstracts {}
set partition_models {}

# routing
set signal_layers M2-M5

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# scan chains by clock
set scan_chains {
  0 core_clk
  1 core_clk
  2 ring_clk
}

# placement
set link_output_ports {xb* ring_out_*}
set link_output_load 45.0
set place_density 0.60
