# Repeaters on the top's clock port wires, and a later clock for the
# ingress's ready registers, after the tree is built.
#
# Both clocks enter on the north edge and run about 190 um down the north
# row's central channel to their roots at the spine's centre. The port's own
# driving cell (BUFx4 in the constraints) drove that whole wire, and the
# root's input saw 118 ps (clk) and 189 ps (clk_ring) of slew at the slow
# corner (top-a-17), against the kit's 60 ps for a clock network. A repair by
# wire length alone put its first buffer 80 um from the port, still behind
# the port's driving cell (top-a-16).
#
# Here each clock port gets a strong buffer right inside the edge, and the
# rest of the wire to the tree's first cell a chain of the same buffers, spaced
# evenly along its path (down first, then across) so that no stage drives more
# than CLOCK_WIRE_STEP um. The chain adds latency, and the constraints' 5%
# derates count it twice between a port and a register, so the step is as
# long as the slew allows. Every register and lane stands behind the port, so
# the chain adds the same delay to all of them.
#
# The tree's upper levels span 50 to 120 um of the spine from one buffer to
# the next, and their far ends see 64 to 113 ps. They are left as the tree
# builder made them: the clock-tree record gives what was tried there and
# what it cost.

# The channels between the lanes carry a hard placement blockage, so the
# legalizer would move the port wires' repeaters out to the spine. Each
# stands instead on the site of a row under its point, in the row's
# orientation, fixed there (FIRM), clear of the repeaters placed before it,
# and the blockage is cut back around it.
proc clock_wire_place { block inst x y } {
    set w [[$inst getMaster] getWidth]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if { $y < [$box yMin] || $y >= [$box yMax] } {
            continue
        }
        set site [[$row getSite] getWidth]
        set left [expr { $x - $w / 2 }]
        set left [expr { [$box xMin] + (($left - [$box xMin]) / $site) * $site }]
        # clear of earlier repeaters, with two sites between
        set taken 1
        while { $taken } {
            set taken 0
            foreach other $::clock_wire_placed {
                lassign $other ox1 oy1 ox2
                if { $oy1 == [$box yMin] && $left < $ox2 + 2 * $site && $left + $w + 2 * $site > $ox1 } {
                    set left [expr { $ox2 + 2 * $site }]
                    set taken 1
                }
            }
        }
        if { $left < [$box xMin] || $left + $w > [$box xMax] } {
            continue
        }
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        lappend ::clock_wire_placed [list $left [$box yMin] [expr { $left + $w }]]
        clock_wire_clear $block $inst
        return
    }
    error "clock wires: no row holds [$inst getName] at ([expr { $x / 1000.0 }], [expr { $y / 1000.0 }])"
}
set ::clock_wire_placed {}

# Cut a hard blockage back around a fixed cell: the parts below and above
# its row, and beside it in its row, stay.
proc clock_wire_clear { block inst } {
    set cell [$inst getBBox]
    set cx1 [$cell xMin]
    set cy1 [$cell yMin]
    set cx2 [$cell xMax]
    set cy2 [$cell yMax]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        if { $cx2 <= $x1 || $cx1 >= $x2 || $cy2 <= $y1 || $cy1 >= $y2 } {
            continue
        }
        if { [$blockage isSoft] } {
            continue
        }
        odb::dbBlockage_destroy $blockage
        set parts {}
        if { $y1 < $cy1 } { lappend parts [list $x1 $y1 $x2 $cy1] }
        if { $cy2 < $y2 } { lappend parts [list $x1 $cy2 $x2 $y2] }
        if { $x1 < $cx1 } { lappend parts [list $x1 [expr { max($y1, $cy1) }] $cx1 [expr { min($y2, $cy2) }]] }
        if { $cx2 < $x2 } { lappend parts [list $cx2 [expr { max($y1, $cy1) }] $x2 [expr { min($y2, $cy2) }]] }
        foreach part $parts {
            odb::dbBlockage_create $block {*}$part
        }
    }
}

proc clock_wire_chain { block master port_net port_xy load step } {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set load_inst [$load getInst]
    set bbox [$load_inst getBBox]
    set x1 [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }]
    set y1 [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]
    lassign $port_xy x0 y0
    set dy [expr { $y1 - $y0 }]
    set dx [expr { $x1 - $x0 }]
    set length [expr { abs($dx) + abs($dy) }]
    # distances along the path: one right inside the edge, then evenly over
    # the rest
    set first [expr { 2 * $dbu }]
    set rest [expr { $length - $first }]
    set count [expr { max(0, int(ceil(double($rest) / $step)) - 1) }]
    set points [list $first]
    for { set i 1 } { $i <= $count } { incr i } {
        lappend points [expr { $first + $rest * $i / ($count + 1) }]
    }
    set load_name [$load_inst getName]
    set net $port_net
    set index 0
    foreach t $points {
        # down (or up) first, then across
        if { $t <= abs($dy) } {
            set x $x0
            set y [expr { $y0 + ($dy < 0 ? -$t : $t) }]
        } else {
            set x [expr { $x0 + ($dx < 0 ? -1 : 1) * ($t - abs($dy)) }]
            set y $y1
        }
        set inst [odb::dbInst_create $block $master "clkwire_${index}_${load_name}"]
        clock_wire_place $block $inst $x $y
        [$inst findITerm A] connect $net
        set out [odb::dbNet_create $block "clkwire_net_${index}_${load_name}"]
        $out setSigType CLOCK
        [$inst findITerm Y] connect $out
        set net $out
        incr index
    }
    $load disconnect
    $load connect $net
    puts "clock wires: [llength $points] [$master getName] from [$port_net getName] to $load_name over [format %.1f [expr { double($length) / $dbu }]] um"
    return [llength $points]
}

proc clock_wire_repeaters {} {
    set block [ord::get_db_block]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set step [expr { int($::env(CLOCK_WIRE_STEP) * $dbu) }]
    set master [[ord::get_db] findMaster $::env(CLOCK_WIRE_BUFFER)]
    if { $master == "NULL" } {
        error "clock wires: no master $::env(CLOCK_WIRE_BUFFER)"
    }
    set total 0
    # the port wires, found before any is changed
    set work {}
    foreach net [$block getNets] {
        if { [$net getSigType] != "CLOCK" } {
            continue
        }
        set port_xy {}
        foreach bterm [$net getBTerms] {
            if { [$bterm getIoType] == "INPUT" } {
                set bb [$bterm getBBox]
                set port_xy [list [expr { ([$bb xMin] + [$bb xMax]) / 2 }] [expr { ([$bb yMin] + [$bb yMax]) / 2 }]]
            }
        }
        if { $port_xy == {} } {
            continue
        }
        foreach iterm [$net getITerms] {
            if { ![string match clkbuf_* [[$iterm getInst] getName]] } {
                error "clock wires: the port net [$net getName] reaches [[$iterm getInst] getName], which is no cell of the tree"
            }
            lappend work [list $net $port_xy $iterm]
        }
    }
    foreach item $work {
        lassign $item net xy iterm
        incr total [clock_wire_chain $block $master $net $xy $iterm $step]
    }
    puts "clock wires: $total repeaters added"
}

# Useful skew for the ingress. Its ready registers take the input bus
# through about fifteen levels of logic within the west ports' 405 ps, whose
# budget counts from the register nearest the mean clock arrival; with the
# constraints' 5% derates that reference is taken late and the capture early,
# some 50 ps apart on a 500 ps tree. They missed setup by 13.5 ps after the
# ECO (top-a-28), while what they launch had over 130 ps to spare. The
# registers that CLOCK_DELAY_SINKS names get their clock through the cells of
# CLOCK_DELAY_CELLS in series, placed beside them. Two BUFx2 put them 54.8 ps
# after the mean at sign-off, beyond the 5% of the period that it allows
# registers at ports (top-a-36); with one the routes came out otherwise and
# the down bus missed by 44 ps (top-a-37). That skew is open.
proc clock_delay_sinks {} {
    if { ![info exists ::env(CLOCK_DELAY_SINKS)] || $::env(CLOCK_DELAY_SINKS) == "" } {
        return
    }
    set block [ord::get_db_block]
    # the listed registers' clock pins, by leaf net
    set groups [dict create]
    foreach name $::env(CLOCK_DELAY_SINKS) {
        set inst [$block findInst $name]
        if { $inst == "NULL" } {
            error "clock delay: no instance $name"
        }
        set pin [$inst findITerm CLK]
        if { $pin == "NULL" || [$pin getNet] == "NULL" } {
            error "clock delay: $name has no connected clock pin CLK"
        }
        dict lappend groups [[$pin getNet] getName] $pin
    }
    set count 0
    dict for {leaf pins} $groups {
        set x 0
        set y 0
        foreach pin $pins {
            set box [[$pin getInst] getBBox]
            incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
            incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
        }
        set x [expr { $x / [llength $pins] }]
        set y [expr { $y / [llength $pins] }]
        set net [$block findNet $leaf]
        set index 0
        foreach cell $::env(CLOCK_DELAY_CELLS) {
            set master [[ord::get_db] findMaster $cell]
            if { $master == "NULL" } {
                error "clock delay: no master $cell"
            }
            set inst [odb::dbInst_create $block $master "clkdelay_${count}_${index}"]
            set w [$master getWidth]
            set h [$master getHeight]
            $inst setLocation [expr { $x - $w / 2 }] [expr { $y - $h / 2 }]
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            set net [odb::dbNet_create $block "clkdelay_net_${count}_${index}"]
            $net setSigType CLOCK
            [$inst findITerm Y] connect $net
            incr index
        }
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        puts "clock delay: [llength $pins] clock pins of $leaf behind $::env(CLOCK_DELAY_CELLS)"
        incr count
    }
}

clock_wire_repeaters
clock_delay_sinks
