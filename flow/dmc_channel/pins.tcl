set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]

# PHY on the north edge in the order file
set phy_pins [read_pin_order $phy_pin_order]
set phy_ports [ports_matching {phy_*}]
if {[lsort -dictionary $phy_pins] ne $phy_ports} {
  error "$phy_pin_order does not list exactly the PHY ports"
}
spread_pins $phy_pins north $pin_layer_vertical 0.5 [expr {$core_width - 0.5}]

# link and ring input on the west edge, ring output on the east edge
set west_pins [concat \
  [ports_matching {xb_req_valid {xb_req\[*}}] \
  [ports_matching {xb_wdata_valid {xb_wdata\[*}}] \
  [ports_matching {xb_rsp_credit xb_req_credit xb_wb_credit xb_ready}] \
  [ports_matching {xb_rsp_valid xb_rsp_tag* xb_rsp_beat* xb_rsp_port* xb_rsp_data*}] \
  [ports_matching {ring_in_*}]]
spread_pins $west_pins west $pin_layer_horizontal 0.5 [expr {$core_height - 0.5}]
spread_pins [ports_matching {ring_out_*}] east $pin_layer_horizontal [expr {$core_height / 2}] [expr {$core_height - 0.5}]

# clocks, resets and scan from the spine, under the west logic zone
set south_pins [ports_matching {core_clk ring_clk core_rst cold_rst ring_rst ring_hold node_id* scan_*}]
spread_pins $south_pins south $pin_layer_vertical 1.0 [expr {$zone_width - $macro_halo}]

check_pins_placed
