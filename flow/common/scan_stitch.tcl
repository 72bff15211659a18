# Scan chain stitching after global placement
#
# SCAN_CHAINS lists clock:first:count for each clock domain. The flops of a
# domain are parted into that many chains of equal length, each over a strip
# of the die, and ordered by a snake through the strip so that chain wires
# stay short. The chain runs through QN, so every stage inverts.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(SCAN_BUFFER)]

# the clock port behind a CLK pin, through buffers and clock gates
proc clock_root { iterm } {
    set net [$iterm getNet]
    for { set depth 0 } { $depth < 32 } { incr depth } {
        if { $net eq "NULL" } {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if { [$bterm getIoType] eq "INPUT" } {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach net_iterm [$net getITerms] {
            if { [$net_iterm isOutputSignal] } {
                set driver [$net_iterm getInst]
            }
        }
        if { $driver eq "" } {
            return ""
        }
        set master_name [[$driver getMaster] getName]
        if { [string match ICG* $master_name] } {
            set net [[$driver findITerm CLK] getNet]
        } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master_name] } {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc port_net { block name } {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" } {
        error "scan stitch: no port $name"
    }
    return $bterm
}

# order of a strip: bands across it, alternately west to east and back
proc snake { flops band } {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr { int($y / $band) }]
        set along [expr { $row % 2 ? -$x : $x }]
        lappend keyed [list $row $along $flop]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# groups of flops by their clock port
set domains [dict create]
foreach inst [$block getInsts] {
    if { ![string match SDFH* [[$inst getMaster] getName]] } {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    dict lappend domains $root $inst
}
foreach root [dict keys $domains] {
    puts "scan stitch: [llength [dict get $domains $root]] flops on '$root'"
}

set not_last {}
if { [info exists ::env(SCAN_NOT_LAST)] } {
    set not_last $::env(SCAN_NOT_LAST)
}
proc may_end_chain { flop patterns } {
    foreach pattern $patterns {
        if { [string match $pattern [$flop getName]] } {
            return 0
        }
    }
    return 1
}

set lengths {}
foreach spec $::env(SCAN_CHAINS) {
    lassign [split $spec :] clock first count
    if { ![dict exists $domains $clock] } {
        error "scan stitch: no flops on clock $clock"
    }
    set flops [dict get $domains $clock]
    dict unset domains $clock
    set total [llength $flops]
    if { $total > $count * $::env(SCAN_MAX_LENGTH) } {
        error "scan stitch: $total flops on $clock need more than $count chains"
    }

    # strips of equal flop count, west to east
    set by_x {}
    foreach flop $flops {
        lappend by_x [list [lindex [$flop getLocation] 0] $flop]
    }
    set by_x [lsort -integer -index 0 $by_x]
    set die [$block getDieArea]
    set band [expr { max(10 * $dbu, [$die dx] / (2 * $count)) }]

    for { set chain 0 } { $chain < $count } { incr chain } {
        set from [expr { $chain * $total / $count }]
        set to [expr { ($chain + 1) * $total / $count - 1 }]
        set strip {}
        foreach entry [lrange $by_x $from $to] {
            lappend strip [lindex $entry 1]
        }
        set order [snake $strip $band]

        # a synchronizer's first stage never ends a chain
        set last [expr { [llength $order] - 1 }]
        for { set index $last } { $index >= 0 } { incr index -1 } {
            if { [may_end_chain [lindex $order $index] $not_last] } {
                break
            }
        }
        if { $index < 0 } {
            error "scan stitch: chain $chain has no flop that may end it"
        }
        if { $index != $last } {
            set keep [lindex $order $index]
            set order [lreplace $order $index $index]
            lappend order $keep
        }

        set number [expr { $first + $chain }]
        set previous [[port_net $block scan_in\[$number\]] getNet]
        foreach flop $order {
            [$flop findITerm SI] connect $previous
            set output [$flop findITerm QN]
            set previous [$output getNet]
            if { $previous eq "NULL" } {
                set previous [odb::dbNet_create $block "[$flop getName]_scan"]
                $output connect $previous
            }
        }

        # the output port gets a net of its own and a buffer from the chain
        set out_port [port_net $block scan_out\[$number\]]
        set old_net [$out_port getNet]
        set out_net [odb::dbNet_create $block "scan_out_chain_$number"]
        $out_port connect $out_net
        if { $old_net ne "NULL" && [llength [$old_net getITerms]] == 1
             && [llength [$old_net getBTerms]] == 0 } {
            set tie [[lindex [$old_net getITerms] 0] getInst]
            if { [string match TIE* [[$tie getMaster] getName]] } {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old_net
            }
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
        lassign [[lindex $order end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        lappend lengths $number [llength $order]
    }
}

foreach root [dict keys $domains] {
    error "scan stitch: [llength [dict get $domains $root]] flops on '$root' have no chain"
}
foreach {number length} $lengths {
    puts "scan chain $number: $length flops"
}
