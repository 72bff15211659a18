# Timing ECO on the routed layout, saved as the fill stage of the eco variant

# libraries of both corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}

# We start from 5_route.odb, the router's own result with its filler cells.
# The platform lays no metal fill, so the routed variant's 6_1_fill.odb is a
# plain copy of it.
read_db $::env(ROUTED_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
# the level's own global-route settings, as its route had them
foreach hook $::env(ECO_GRT_TCL) {
    source $hook
}

set block [ord::get_db_block]
set spef $::env(OBJECTS_DIR)/5_eco.spef

# The rules file has one model, so both corners read the same extraction.
proc extract_corners { spef } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc report_slack { stage } {
    puts "slack $stage"
    foreach corner $::env(CORNERS) {
        report_checks -path_delay max -corner $corner -format end -group_path_count 3
        report_checks -path_delay min -corner $corner -format end -group_path_count 3
    }
    report_tns
    report_tns -min
    report_worst_slack -max
    report_worst_slack -min
}

proc net_pins { net } {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc cell_place { inst } {
    list [[$inst getMaster] getName] [$inst getLocation]
}

# The port budgets count from the register whose clock arrives nearest the
# mean, which the constraints pick as they are read, so they are read on the
# extracted wires. Read before them, they had picked another register, and
# the ECO saw the input path to the ingress's ready registers 6 ps better
# than the final report and sign-off do (top-a-28).
extract_corners $spef
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
report_slack "before the ECO"

# cells and connections before
set placement [dict create]
foreach inst [$block getInsts] {
    dict set placement [$inst getName] [cell_place $inst]
}
set connections [dict create]
foreach net [$block getNets] {
    if { ![$net isSpecial] } {
        dict set connections [$net getName] [net_pins $net]
    }
}

# repair
remove_fillers
global_route -start_incremental

# Repeaters on the clock root's branches. The root drives each branch over
# one wire, and the longest, 116 um, left 70.8 ps of slew at its end at SS
# (top-a-36). Where a branch is longer than ECO_TRUNK_LONG um, each branch
# gets a repeater halfway: BUFx12 on the long ones and BUFx8 on the others,
# so that both add about the same delay and the tree stays as balanced.
set clock_rule [$block findNonDefaultRule CTS_NDR_0]
foreach root $::env(ECO_TRUNK_ROOTS) {
    set driver [[$block findInst $root] findITerm Y]
    lassign [$driver getAvgXY] found x0 y0
    set loads {}
    foreach iterm [[$driver getNet] getITerms] {
        if { [$iterm isInputSignal] } {
            lappend loads $iterm
        }
    }
    set longest 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x1 y1
        set longest [expr { max($longest, abs($x1 - $x0) + abs($y1 - $y0)) }]
    }
    if { $longest / 1000.0 <= $::env(ECO_TRUNK_LONG) } {
        puts [format "trunk of %s: no branch over %s um" $root $::env(ECO_TRUNK_LONG)]
        continue
    }
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x1 y1
        set length [expr { (abs($x1 - $x0) + abs($y1 - $y0)) / 1000.0 }]
        set cell [expr { $length > $::env(ECO_TRUNK_LONG) ? "BUFx12_ASAP7_75t_L" : "BUFx8_ASAP7_75t_L" }]
        set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set location [list [expr { ($x0 + $x1) / 2000.0 }] [expr { ($y0 + $y1) / 2000.0 }]]
        set repeater [insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location $location \
            -buffer_name trunk_repeater -net_name trunk_wire]
        [[[$block findInst [get_full_name $repeater]] findITerm Y] getNet] setNonDefaultRule $clock_rule
        puts [format "trunk repeater %s (%s) before %s, branch %.1f um" [get_full_name $repeater] $cell $pin $length]
    }
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Clock buffers whose loads see more than ECO_CLOCK_SLEW ps at the slow
# corner take the next size up. A BUFx4 that the tree builder left driving
# nine BUFx8 leaves gave them 62 ps, over the kit's 60 (top-a-39). This comes
# after the timing repair: sized ahead of it, seven buffers changed the
# repair's course, and the routed top missed setup by 23 ps (top-a-40).
# The larger buffers' inputs load their own drivers more, so only the nets
# near the limit are taken.
set clock_slew_limit $::env(ECO_CLOCK_SLEW)
foreach inst [$block getInsts] {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if { ![string match clkbuf_* $name]
         || ![regexp {^BUFx(4|8)_(ASAP7_75t_\w+)$} $cell -> size flavour] } {
        continue
    }
    set worst 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if { [$iterm isInputSignal] } {
            set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set worst [expr { max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
        }
    }
    if { $worst > $clock_slew_limit } {
        set larger [expr { $size == 4 ? "BUFx8_$flavour" : "BUFx12_$flavour" }]
        replace_cell $name $larger
        puts [format "clock buffer %s: %s to %s, %.1f ps at its loads" $name $cell $larger $worst]
    }
}

# Cells that kept their master and place are locked for legalization, so
# that only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $placement $name]
         && [dict get $placement $name] eq [cell_place $inst] } {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

# wires of changed nets
set changed [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $placement $name] || [dict get $placement $name] ne [cell_place $inst] } {
        dict set changed $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if { [$net isSpecial] } {
        continue
    }
    set name [$net getName]
    set touched [expr { ![dict exists $connections $name]
                        || [dict get $connections $name] ne [net_pins $net] }]
    foreach iterm [$net getITerms] {
        if { [dict exists $changed [[$iterm getInst] getName]] } {
            set touched 1
        }
    }
    if { $touched } {
        set wire [$net getWire]
        if { $wire ne "NULL" } {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "cells changed or added: [dict size $changed]"
puts "nets routed again: $rerouted"

# route
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed -verbose] } {
    error "nets are left unrouted after the ECO"
}

# Fill and supplies. The hard placement blockages (the top's channels
# between the lanes) have kept logic out; they go now, so that filler fills
# the channels' rows too, and the clock port wires' repeaters there reach
# the rows' end taps through the fillers' wells. Empty rows had left five
# of their n-wells without a tap (sign-off's well check on top-a-29), and a
# tap placed beside each before routing cost 17 ps of setup to the changed
# routes (top-a-35).
foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
        odb::dbBlockage_destroy $blockage
    }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_corners $spef
report_slack "after the ECO"

# Threshold swaps. A cell swapped for another threshold voltage keeps its
# footprint and pins, so the routes stand and the extraction holds. The
# paths that still miss take swaps along the path, then at their capture
# registers, whose setup time is shorter in SLVT, then along the path again.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp \
    -setup_margin $::env(ECO_VT_MARGIN)
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
    set register [get_property [get_property $path endpoint] instance]
    set cell [get_name [get_property $register liberty_cell]]
    if { [regexp {^(SDFH.*_ASAP7_75t_)(L|R)$} $cell -> stem flavour] } {
        replace_cell [get_full_name $register] ${stem}SL
        puts "capture register [get_full_name $register]: $cell to ${stem}SL"
    }
}
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_last_gasp \
    -setup_margin $::env(ECO_VT_MARGIN)
foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name]
         || [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient]] } {
        error "threshold swaps moved or added $name"
    }
}
report_slack "after the threshold swaps"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
