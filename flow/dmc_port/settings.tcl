# floorplan
set target_utilization 0.50
# routing adds 20% to the scanned cell area, taps included (outline-1)
set placement_growth 0.200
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
# Six chains of core_clk match the channel's chains in length, so that the
# strip's chains shift in the same time.
set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
  4 core_clk
  5 core_clk
  6 ring_clk
}

# placement
# Repair's BUFx2 and BUFx3 repeaters on the crossbar's long wires, sized on
# placement estimates, were read over the slew limit on the global routes
# and got a second repeater each. Without them the port took 500 fewer
# cells by global route.
lappend dont_use_cells BUFx2_ASAP7* BUFx3_ASAP7*
# Host and ring inputs reach logic up to 150 um from their pins, which a
# BUFx2 at the pin drove only through a slew repeater.
set input_port_buffer BUFx4_ASAP7_75t_L
set link_output_ports {xb* ring_out_*}
set link_output_load 45.0
set place_density 0.60

# clock tree
set clock_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_max_skew 30
set cts_max_sink_slew 60
set macro_clock_pin_names {}
set macro_clock_buffer BUFx8_ASAP7_75t_L
set case_held_ports {scan_en}
set case_held_slew_margin 30

# repair after the tree, in ps
# Setup is repaired to zero here and to route_setup_margin on the global
# routes: a margin of 10 ps added about 1,000 repair cells at 1.0 ns and
# routed to the same slack. Hold keeps 10 ps on top of the 8 ps of hold uncertainty,
# because sign-off reads hold inside a block a few ps worse than the tree's
# estimate.
set setup_margin 0
set hold_margin 10
set hold_buffer_percent 40
# Host inputs reach their FIFO entries about 45 ps before the entries'
# gated clocks at SS. Each write-data pin feeds 16 entries, so it gets one
# HB2 ahead of its port buffer before hold repair, which then pads the
# branches less: 2,784 hold cells on the write data without it, 1,679 with.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_root_inputs {host*_wdata[*]}
set hold_root_cell HB2xp67_ASAP7_75t_L

# routing
set route_adjustment 0.25
set route_setup_margin 10
set routed_hold_margin 8
set droute_iterations 64
set pin_column_layer M5
set pin_column_blockage 0.1
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# stream
set stream_allow_empty {fakeregfile_.*}
