# floorplan
set macro_masters {}
set partition_abstracts "$pnr_dir/dmc_port/dmc_port.lef $pnr_dir/dmc_channel/dmc_channel.lef"
set partition_models "$pnr_dir/dmc_port/dmc_port.lib $pnr_dir/dmc_channel/dmc_channel.lib"
set partition_order {u_port u_ch0 u_ch1 u_ch2 u_ch3}
set west_margin 5.184
set east_margin 3.024
set north_margin 2.16
set spine_height 16.2
set partition_gap 10.368
set partition_halo 0.6
set north_rows_cut {u_port}

# stations and top logic by region, as instance name prefixes; a cell
# joins the first region that names it
# Channel 3's stations stand in the spine under u_ch1, halfway between the
# port and u_ch3. Left to the whole spine, xb_req reached u_ch3 at 710 ps
# against the channel's input budget of release 1.1 (700 ps).
set top_regions {
  west   {u_reset.u_core_sync. u_reset.u_cold_sync. u_reset.u_ring_sync.}
  gap0   {g_link[0]. g_link[1].}
  gap1   {g_link[2].}
  spine_u_ch1 {g_link[3].}
  spine  {u_reset. u_ring.}
}
set west_gating {host*_ready}
set reset_head_pattern {u_reset.core_rst_sync*}
set reset_stage_links {u_ch0 g_link[0] u_ch1 g_link[1] u_ch2 g_link[2] u_ch3 g_link[3]}

# scan chains through the partitions; the top's own flops join the chains
# of the nearest partition of their clock, the shortest of them first
# Every partition chain of core_clk is a chain of the strip of its own,
# about 2,200 flops long.
set top_chains {
  0 {u_port:0}
  1 {u_port:1}
  2 {u_port:2}
  3 {u_port:3}
  4 {u_port:4}
  5 {u_port:5}
  6 {u_ch0:0}
  7 {u_ch0:1}
  8 {u_ch1:0}
  9 {u_ch1:1}
  10 {u_ch2:0}
  11 {u_ch2:1}
  12 {u_ch3:0}
  13 {u_ch3:1}
  14 {u_port:6 u_ch0:2 u_ch1:2 u_ch2:2 u_ch3:2}
}
# The stations stand by channels 0 and 1, so their flops spread over the
# chains of partitions up to one channel pitch further away.
set top_chain_window 120
set partition_chains {
  dmc_port {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 ring_clk}
  dmc_channel {0 core_clk 1 core_clk 2 ring_clk}
}

# routing
set signal_layers M2-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power
set top_strap_width 0.12
set top_strap_spacing 0.072
set top_strap_pitch 5.4
set m8_width 0.544
set m9_width 1.6
set m9_pitch 10.0
set bump_pitch 40.0
set bump_pad 16.0

# placement
# The partitions' budgets take a BUFx4 driving their pins.
set input_port_buffer BUFx4_ASAP7_75t_L
set place_density 0.55
set station_prefix {g_link[}
set station_driver INVx4_ASAP7_75t_L
# Repeaters on the links: with M6 east-west and M7 north-south (about
# 12 ohm and 0.16 fF a micron) and a BUFx4 (1.3 kohm, 28 ps at SS), the
# delay a micron is least at sqrt(2 t0 / rc), about 160 um. At 130 um,
# repair put 6,300 buffers on 5,400 nets at global route.
set max_wire_length 160

# partition timing views, one library a corner
set partition_views {dmc_port dmc_channel}

# clock tree
# The trunks run east and west over the partitions, so the tree's wires
# are estimated on M6.
set clock_wire_layer M6
# Routed on M2 and M3, the stations' branches came out 150 ps later than
# estimated at global route, and hold missed by 51 ps at FF.
set clock_layers M4-M7
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 16
set cts_cluster_diameter 40
set cts_max_skew 30
set cts_max_sink_slew 60
set case_held_ports {scan_en}
set case_held_slew_margin 30
# The port partition's core_clk pin is left where the tree puts it. Its host
# budgets count from its registers' mean arrival, which must stay at the
# top's reference: a later pin took the host inputs' hold to the top, which
# padded them a second time, and cost the host outputs its delay in setup.
set clock_pin_windows {u_ch0 core_clk u_ch1 core_clk u_ch2 core_clk u_ch3 core_clk u_port ring_clk}
set partition_clock_delay_cell BUFx4_ASAP7_75t_L
# The route stage's hold pass put up to three delay cells on a host output
# (HB2, HB1 as the port buffer, HB2: 148 ps at SS), where sign-off read a
# host output with its port buffer alone 74.9 ps clear of hold at FF. Only
# the cells on the way from the port partition's pins come out, and the port
# buffers become the SLVT BUFx4f (a BUFx2 of the hold pass took 28.6 ps at
# SS).
set eco_output_buffer BUFx4f_ASAP7_75t_SL
# In one build the same pass made 33 host input port buffers delay cells,
# and the latest host input came 704.8 ps after the port's mean against its
# budget of 690; the port repairs their hold itself.
set eco_unpadded_inputs {host*_req_valid host*_req[*] host*_wdata_valid host*_wdata[*]}
set eco_unpadded_outputs {host*_ready host*_rsp_valid host*_rsp_tag[*] host*_rsp_beat[*] host*_rsp_data[*] host*_req_credit}

# repair after the tree, in ps
set setup_margin 20
set hold_buffer_percent 40
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L}

# detailed routing
set route_adjustment 0.25
# The longest runs read up to 50 ps worse once routed than at global route.
set route_setup_margin 40
# Hold is repaired on the extracted routes alone. The top is timed against
# the partitions' views in sign-off as here, so its hold margin is smaller
# than the partitions'.
set routed_hold_margin 2
# a hold cell and a resize on one path, at SS
set shift_hold_setup_guard 150
set droute_iterations 64
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set stream_allow_empty {fakeregfile_.*}
