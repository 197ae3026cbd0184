# floorplan
set target_utilization 0.53
# routing adds 12.3% to the scanned cell area, taps included (outline-1)
set placement_growth 0.123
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
# The tap cell is also the end cap, so every row segment beside a macro is
# tapped at both ends whatever its length; 12 um rows leave room for the
# hold cells of the macros' inputs. Once the macros sit on strap pairs, the
# zones that their pins face are 15.94 um, 13.94 um of rows.
set min_row_length 12.0
# Five 8.36 um macros and three zones of 16 um fit from 95.904 um on, once
# the macros move onto strap pairs; below it the zones shrink to 14.6 um,
# and at 92.448 um the zone between the write buffer's macros did not route.
set min_core_width 95.904

# grid
# The register files draw their current along their M4 pins to the V4 cuts
# where M5 straps cross them. The shared 0.12 um straps at 5.4 um gave a pin
# one crossing of two cuts, and 2.25% of static drop (signoff-channel-2);
# straps of 0.312 um at 2.7 um still left 0.65% (signoff-channel-3). Straps
# of 0.408 um give seven cuts a crossing, and macros.tcl sets each register
# file's middle between a VSS and a VDD strap. The stacks to the rails keep
# to two columns, which leaves M3 about as free as with the thin straps.
set partition_strap_width 0.408
set partition_strap_pitch 2.7
set rail_via_columns 2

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
# The tie cells' Liberty sets no limit on their output, so a run is bounded
# by routing along the 0.096 um pin pitch: 16 pins of 5 fF span 1.5 um.
set macro_tie_group 16
set macro_tie_gap 0.5

# clock tree
set clock_wire_layer M5
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_max_skew 30
set cts_max_sink_slew 60
set macro_clock_pin_names {rclk wclk}
set macro_clock_buffer BUFx8_ASAP7_75t_L
set case_held_ports {scan_en}
set case_held_slew_margin 30

# repair after the tree, in ps
# Setup keeps 20 ps for the routed wires. Hold keeps 10 ps on top of the
# 8 ps of hold uncertainty, because sign-off reads hold inside a block a few
# ps worse than the tree's estimate.
set setup_margin 20
set hold_margin 10
set hold_buffer_percent 40
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set route_adjustment 0.25
set route_setup_margin 10
# On the routed layout 8 ps of hold margin took 582 hold cells, and the
# second detailed route had not closed after 25 minutes. The 5 ps left are
# for what flat timing reads worse than the channel alone.
set routed_hold_margin 5
set droute_iterations 64
set pin_column_layer M5
set pin_column_blockage 0.1
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# stream
set stream_allow_empty {fakeregfile_.*}
