# Lanes in two rows of four, the south row mirrored so that every lane's pins
# face the spine. Lane pair n (lanes 2n and 2n + 1) shares column n.

source $::env(FLOW_DIR)/common/macros.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr { [[$block getDieArea] dy] / double($dbu) }]
set width [expr { [[$block getDieArea] dx] / double($dbu) }]
set lane_width $::env(LANE_WIDTH)
set lane_height $::env(LANE_HEIGHT)
set pitch [expr { $lane_width + $::env(CHANNEL) }]
set north_y [expr { $height - $::env(EDGE_Y) - $lane_height }]
set south_y $::env(EDGE_Y)

set lanes [instances_of lue_lane]
if { [llength $lanes] != 8 } {
    error "top: expected 8 lanes, found [llength $lanes]"
}
foreach name $lanes {
    if { ![regexp {u_lane_([0-7])$} $name -> number] } {
        error "top: lane instance $name has no number"
    }
    set x [expr { $::env(EDGE_X) + ($number / 2) * $pitch }]
    if { $number % 2 == 0 } {
        put_macro $name $x $north_y R0
    } else {
        put_macro $name $x $south_y MX
    }
}

proc blockage { block dbu x1 y1 x2 y2 soft } {
    set box [odb::dbBlockage_create $block [expr { round($x1 * $dbu) }] \
        [expr { round($y1 * $dbu) }] [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]]
    if { $soft } {
        $box setSoft
    }
}

# Channels between lanes carry only wiring. A soft blockage let global
# placement pull logic into them toward the pins, so they get hard ones, which
# leave the end caps of the channel rows free. The strips beside the outer
# lanes are too narrow for more than small cells and get soft ones.
set cap_width [expr { [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth] / double($dbu) }]
set keep_clear [expr { [lindex $::env(MACRO_ROWS_HALO_X) 0] + $cap_width + 0.054 }]
foreach row_y [list $north_y $south_y] {
    for { set column 0 } { $column < 3 } { incr column } {
        set x1 [expr { $::env(EDGE_X) + $column * $pitch + $lane_width }]
        set x2 [expr { $x1 + $::env(CHANNEL) }]
        set y2 [expr { $row_y + $lane_height }]
        blockage $block $dbu [expr { $x1 + $keep_clear }] $row_y [expr { $x2 - $keep_clear }] $y2 0
    }
    set east_edge [expr { $::env(EDGE_X) + 3 * $pitch + $lane_width }]
    blockage $block $dbu 0 $row_y $::env(EDGE_X) [expr { $row_y + $lane_height }] 1
    blockage $block $dbu $east_edge $row_y $width [expr { $row_y + $lane_height }] 1
}

# Challenge capture at the east pins. Left free, placement put the capture
# registers about 300 um west of their pins, between the pins and the second
# stage, and the input's 450 ps budget ran out at global route. A region
# holds them by the pins. The second stage stays free, since its path through
# the down bus's shared mux has two cycles.
proc hold_in_region { block dbu name x1 y1 x2 y2 patterns minimum } {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
        [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if { [string match $pattern [$inst getName]] } {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    if { $members < $minimum } {
        error "top: only $members cells found for region $name"
    }
    puts "region $name: $members cells from x $x1 to $x2"
}

set spine_south [expr { $south_y + $lane_height }]
set east_end [expr { $width - $::env(EDGE_X) }]
hold_in_region $block $dbu challenge_capture [expr { $east_end - 24.0 }] $spine_south $east_end $north_y \
    {u_challenge.captured* u_challenge.waiting* u_challenge.error* u_challenge.taken_edge*} 128

# The test-mode selects of the resets keep their cells through repair, so
# that the bypassed reset pin reaches no register while test_mode is low.
set selects 0
foreach inst [$block getInsts] {
    if { [string match {*bypass/*} [$inst getName]] } {
        $inst setDoNotTouch 1
        incr selects
    }
}
if { $selects < 6 } {
    error "top: only $selects cells of the reset test-mode selects found"
}
puts "test-mode selects kept: $selects cells"
