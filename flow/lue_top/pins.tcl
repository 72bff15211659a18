# Top pins: ingress west, egress and challenge east, both inside the band
# of the spines; clocks, resets and scan in the north row's central channel;
# the ring in the south row's central channel

source $::env(FLOW_DIR)/common/pins.tcl

set block [ord::get_db_block]
set height [expr { [[$block getDieArea] dy] / double([$block getDbUnitsPerMicron]) }]

# central channel, between lane columns 1 and 2
set channel_west [expr { $::env(EDGE_X) + 2 * $::env(LANE_WIDTH) + $::env(CHANNEL) }]
set channel_east [expr { $channel_west + $::env(CHANNEL) }]

set north [port_bits $block scan_in]
lappend north {*}[ports_of $block {clk rst_n scan_en test_mode clk_ring rst_ring_n}]
lappend north {*}[port_bits $block scan_out]
place_edge_pins $north north $::env(EDGE_PIN_LAYERS) $channel_west $channel_east

set ring [ports_of $block {ring_in_valid ring_in_write ring_in_done ring_in_hop ring_in_addr
    ring_in_data ring_out_valid ring_out_write ring_out_done ring_out_hop ring_out_addr
    ring_out_data}]
place_edge_pins $ring south $::env(EDGE_PIN_LAYERS) $channel_west $channel_east

# side band, held half a micron inside the spines
lassign $::env(PIN_BAND) band_north band_south
set band_low [expr { $height - $band_south + 0.5 }]
set band_high [expr { $height - $band_north - 0.5 }]

set ingress [ports_of $block {in_valid in_ready in_cmd in_data}]
place_edge_pins $ingress west $::env(SIDE_PIN_LAYERS) $band_low $band_high

set egress [ports_of $block {out_valid out_kind out_tag out_data chal_valid chal_data}]
place_edge_pins $egress east $::env(SIDE_PIN_LAYERS) $band_low $band_high
