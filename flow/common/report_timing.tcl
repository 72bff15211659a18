# Timing of a saved stage in the mode of TIMING_SDC, at the slow corner
# unless TIMING_CORNER names another

set corner slow
if { [info exists ::env(TIMING_CORNER)] } {
    set corner $::env(TIMING_CORNER)
}
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
foreach library $::env(EXTRA_LIBS) {
    read_liberty $library
}

read_db $::env(DESIGN_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
proc stage_parasitics {} {
    if { $::env(TIMING_STAGE) eq "final" } {
        read_spef $::env(TIMING_SPEF)
    } elseif { $::env(TIMING_STAGE) eq "grt" } {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
# The port budgets count from the register whose clock arrives nearest the
# mean, which the constraints pick as they are read: the wires come first, or
# the pick is made on clocks without wires.
stage_parasitics
if { $::env(TIMING_STAGE) ne "place" } {
    set ::clock_tree_built 1
}
foreach sdc $::env(TIMING_SDC) {
    read_sdc $sdc
}
if { $::env(TIMING_STAGE) ne "place" } {
    set_propagated_clock [all_clocks]
}
if { $::env(TIMING_STAGE) ne "final" } {
    stage_parasitics
}

report_units
report_tns
if { $::env(TIMING_STAGE) ne "place" } {
    report_clock_skew
    report_clock_latency
}
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_design_area

# worst paths by kind of endpoint, since scan ports carry test paths only
puts "worst slack to registers and macros"
report_checks -path_delay max -to [all_registers -data_pins] -format end -group_path_count 5
set functional_outputs {}
foreach port [all_outputs] {
    if { ![string match scan_* [get_name $port]] } {
        lappend functional_outputs $port
    }
}
puts "worst slack to functional outputs"
report_checks -path_delay max -to $functional_outputs -format end -group_path_count 5
puts "worst slack to scan outputs"
report_checks -path_delay max -to [get_ports -quiet scan_out*] -format end -group_path_count 3

# cell count by threshold flavour
set counts [dict create L 0 R 0 SL 0 other 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "CORE" } {
        continue
    }
    if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour] } {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
    incr total
}
puts "cells $total"
dict for {flavour count} $counts {
    puts [format "flavour %-5s %6d %5.1f%%" $flavour $count [expr { 100.0 * $count / max(1, $total) }]]
}
