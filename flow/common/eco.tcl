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
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
repair_timing -hold -setup_margin $::env(ECO_SETUP_MARGIN) \
    -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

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

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
