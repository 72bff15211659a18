# Pin helpers shared by both levels

# bits of a port, in index order
proc port_bits { block name } {
    set bits {}
    foreach bterm [$block getBTerms] {
        set bterm_name [$bterm getName]
        if { $bterm_name eq $name } {
            return [list $name]
        }
        set tail [string range $bterm_name [string length $name] end]
        if { [string equal -length [string length $name] $bterm_name $name]
             && [regexp {^\[([0-9]+)\]$} $tail -> index] } {
            lappend bits [list $index $bterm_name]
        }
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] {
        lappend names [lindex $bit 1]
    }
    return $names
}

proc ports_of { block names } {
    set bits {}
    foreach name $names {
        lappend bits {*}[port_bits $block $name]
    }
    return $bits
}

# Spreads pins evenly over a span of one edge, on track positions of the
# given layers, which take turns. The span runs in the order of the list.
proc place_edge_pins { pins edge layers start end } {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set count [llength $pins]
    if { $count == 0 } {
        return
    }
    set step [expr { ($end - $start) / double($count) }]
    set index 0
    foreach pin $pins {
        set layer_name [lindex $layers [expr { $index % [llength $layers] }]]
        set layer [$tech findLayer $layer_name]
        set pitch [expr { [$layer getPitch] / double($dbu) }]
        set width [expr { [$layer getWidth] / double($dbu) }]
        set depth [expr { 4 * $pitch }]
        set along [expr { $start + ($index + 0.5) * $step }]
        set offset [track_offset $block $layer [expr { $edge in {north south} }]]
        set along [expr { $offset + round(($along - $offset) / $pitch) * $pitch }]
        switch $edge {
            south { set location [list $along [expr { [$die yMin] / double($dbu) }]] }
            north { set location [list $along [expr { [$die yMax] / double($dbu) }]] }
            west { set location [list [expr { [$die xMin] / double($dbu) }] $along] }
            east { set location [list [expr { [$die xMax] / double($dbu) }] $along] }
        }
        if { $edge in {north south} } {
            set size [list $width $depth]
        } else {
            set size [list $depth $width]
        }
        place_pin -pin_name $pin -layer $layer_name -location $location \
            -pin_size $size -force_to_die_boundary
        incr index
    }
}

# first track of a layer in um, along x for vertical pins
proc track_offset { block layer along_x } {
    set grid [$block findTrackGrid $layer]
    set dbu [$block getDbUnitsPerMicron]
    if { $along_x } {
        set origin [lindex [$grid getGridPatternX 0] 0]
    } else {
        set origin [lindex [$grid getGridPatternY 0] 0]
    }
    return [expr { $origin / double($dbu) }]
}
