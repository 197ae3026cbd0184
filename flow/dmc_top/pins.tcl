set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strip_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set strip_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# clocks, resets, scan and the ring return enter along the spine
set spine_pins [ports_matching {core_clk ring_clk core_rst_n ring_rst_n scan_* ring_out_*}]
spread_pins $spine_pins west $pin_layer_horizontal 0.5 [expr {$spine_height - 0.5}]

# hosts and the ring input face the port partition's own pins across the west margin
set targets {}
foreach name [ports_matching {host* ring_in_*}] {
  lappend targets [list $name [iterm_position u_port $name y]]
}
place_pins_facing $targets west $pin_layer_horizontal $spine_height [expr {$strip_height - 0.5}]

# each channel's PHY pins over that channel, in the order of its own pins
set phy_order [read_pin_order $flow_dir/dmc_channel/phy_pins.txt]
set targets {}
foreach channel {0 1 2 3} {
  foreach name $phy_order {
    lappend targets [list ch${channel}_$name [iterm_position u_ch$channel $name x]]
  }
}
# Pins on neighbouring tracks are pushed apart by the pin placer, which
# swapped neighbours of the order, so these keep a free track between them.
place_pins_facing $targets north $pin_layer_vertical 0.5 [expr {$strip_width - 0.5}] 2

check_pins_placed
