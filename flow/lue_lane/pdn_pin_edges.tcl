# Power vias kept clear of the memories' signal pins.
#
# The memories' signal pins are 24 nm squares of M4 along one edge, in line
# with the ends of their M4 supply rails, which begin 48 nm inside that
# edge. The rule deck wants 40 nm between M4 ends. The memories' stream holds
# no metal, so the deck sees only the lane's own shapes: where an M5 strap
# crossed a rail within a tenth of a micron of the pin edge, the via's M4
# landing stood 35 nm from the router's wire on the pin beside it
# (M4.S.2, 64 markers in the top's fourth sign-off run, all at the fourth
# sum-check column's pin edge in each lane). Those vias go; every rail keeps
# the vias of the other straps across it.

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set keep [expr { round($::env(PDN_PIN_EDGE_CLEAR) * $dbu) }]
set removed 0
foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
        continue
    }
    set box [$inst getBBox]
    # the edge that holds the signal pins: every signal pin within a tenth of
    # a micron of it
    set left 1
    set right 1
    set pins 0
    foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
            continue
        }
        set pin [$iterm getBBox]
        incr pins
        if { [$pin xMin] - [$box xMin] > 0.1 * $dbu } {
            set left 0
        }
        if { [$box xMax] - [$pin xMax] > 0.1 * $dbu } {
            set right 0
        }
    }
    if { $pins == 0 || $left == $right } {
        error "pin edge: [$inst getName] ([[$inst getMaster] getName]) has its signal pins on no single side edge"
    }
    set edge [expr { $left ? [$box xMin] : [$box xMax] }]
    foreach net [$block getNets] {
        if { [$net getSigType] ni {POWER GROUND} } {
            continue
        }
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if { ![$sbox isVia] } {
                    continue
                }
                set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
                set y [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
                if { abs($x - $edge) < $keep && $y > [$box yMin] && $y < [$box yMax] } {
                    odb::dbSBox_destroy $sbox
                    incr removed
                }
            }
        }
    }
}
puts "pin edge: $removed supply vias removed within $::env(PDN_PIN_EDGE_CLEAR) um of the memories' pin edges"
