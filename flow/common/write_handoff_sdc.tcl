# Stand-alone SDC of one mode at one corner, written by the timer from the
# routed level with the port budgets resolved

set corner_tag [dict get {slow SS typical TT fast FF} $::env(HANDOFF_CORNER)]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $::env(LIB_DIR)/$macro.lib
}
foreach library $::env(HANDOFF_EXTRA_LIBS) {
    read_liberty $library
}

read_db $::env(DESIGN_DB)
read_spef $::env(HANDOFF_SPEF)

# The budgets count from the register nearest the mean clock arrival at this
# corner. Wires and the built tree must be in place before the constraints
# are read, because the pick is made while they are read.
set ::clock_tree_built 1
if { ![llength $::env(HANDOFF_MODE_SDC)] } {
    error "no constraints for this mode"
}
foreach sdc $::env(HANDOFF_MODE_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_sdc -no_timestamp -digits 4 $::env(HANDOFF_SDC)
