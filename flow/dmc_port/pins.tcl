set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {[[$block getCoreArea] dx] / double($dbu)}]
set core_height [expr {[[$block getCoreArea] dy] / double($dbu)}]

# hosts and the ring input on the west edge, host 0 at the south
set west_pins {}
foreach host {0 1 2 3} {
  set west_pins [concat $west_pins [ports_matching [list "host${host}_*"]]]
}
set west_pins [concat $west_pins [ports_matching {ring_in_*}]]
spread_pins $west_pins west $pin_layer_horizontal 0.5 [expr {$core_height - 0.5}]

# links to channels 0 to 2 and the ring output on the east edge,
# channel 0 at the north where its own link pins face
set east_pins [ports_matching {ring_out_*}]
foreach channel {2 1 0} {
  set east_pins [concat $east_pins \
    [ports_matching [list "xb${channel}_req_valid" "xb${channel}_req\\\[*"]] \
    [ports_matching [list "xb${channel}_wdata_valid" "xb${channel}_wdata\\\[*"]] \
    [ports_matching [list "xb${channel}_rsp_credit" "xb${channel}_req_credit" "xb${channel}_wb_credit" "xb${channel}_ready"]] \
    [ports_matching [list "xb${channel}_rsp_valid" "xb${channel}_rsp_tag*" "xb${channel}_rsp_beat*" "xb${channel}_rsp_port*" "xb${channel}_rsp_data*"]]]
}
spread_pins $east_pins east $pin_layer_horizontal 0.5 [expr {$core_height - 0.5}]

# channel 3's link runs in the spine, so its pins are on the south edge with
# the clocks, resets and scan
set south_pins [concat \
  [ports_matching {core_clk ring_clk core_rst ring_rst ring_hold scan_*}] \
  [ports_matching {xb3_req_valid {xb3_req\[*}}] \
  [ports_matching {xb3_wdata_valid {xb3_wdata\[*}}] \
  [ports_matching {xb3_rsp_credit xb3_req_credit xb3_wb_credit xb3_ready}] \
  [ports_matching {xb3_rsp_valid xb3_rsp_tag* xb3_rsp_beat* xb3_rsp_port* xb3_rsp_data*}]]
spread_pins $south_pins south $pin_layer_vertical 0.5 [expr {$core_width - 0.5}]

check_pins_placed
