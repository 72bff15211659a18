# Timing view of a hardened partition at one corner
#
# Each corner is written in a session of its own, because with several
# corners loaded every view takes the slow clock-to-output.

set corner_tag [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set library [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
        read_liberty $library
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $::env(LIB_DIR)/$macro.lib
}

read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name lue_lane_$::env(VIEW_CORNER) $::env(VIEW_LIB)
