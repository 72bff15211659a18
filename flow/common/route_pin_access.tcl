# Planar access into the counter banks' pins
#
# The banks' M4 pins stand 0.144 um apart. Where a bank's pin edge lies on the
# M5 tracks, the router enters the pins from above and leaves shorts and
# spacing faults between neighbours, so each bank gets a thin M5 blockage over
# its pin edge and is entered on M4. The final DEF drops the blockages.

set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set margin [expr { [$m5 getPitch] / 2 }]

foreach inst [$block getInsts] {
    if { ![string match fakeregfile* [[$inst getMaster] getName]] } {
        continue
    }
    set left {}
    set right {}
    foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
            continue
        }
        set box [$iterm getBBox]
        lappend left [$box xMin]
        lappend right [$box xMax]
    }
    set outline [$inst getBBox]
    set x1 [expr { [tcl::mathfunc::min {*}$left] - $margin }]
    set x2 [expr { [tcl::mathfunc::max {*}$right] + $margin }]
    odb::dbObstruction_create $block $m5 $x1 [$outline yMin] $x2 [$outline yMax]
    puts "pin access: M5 blockage over [$inst getName] from x $x1 to $x2"
}
