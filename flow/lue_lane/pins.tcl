# Lane pins, all on the edge that faces the spine

source $::env(FLOW_DIR)/common/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr { [$die dx] / double([$block getDbUnitsPerMicron]) }]

# down and up bus bits side by side, clocks and test in the middle
set data {}
foreach down [port_bits $block dn_data] up [port_bits $block up_data] {
    lappend data $down $up
}
set half [expr { [llength $data] / 2 }]
set pins [ports_of $block {scan_in dn_lane_id dn_valid dn_op dn_sel dn_info}]
lappend pins {*}[lrange $data 0 [expr { $half - 1 }]]
lappend pins {*}[ports_of $block {clk rst scan_en test_mode}]
lappend pins {*}[lrange $data $half end]
lappend pins {*}[ports_of $block {up_info up_op up_valid up_busy scan_out}]

set margin [expr { 0.03 * $width }]
place_edge_pins $pins south $::env(PIN_LAYERS) $margin [expr { $width - $margin }]
