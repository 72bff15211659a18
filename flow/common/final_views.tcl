# Timing view of a routed level at one corner, from extracted wires

set corner_tag [dict get {slow SS typical TT fast FF} $::env(VIEW_CORNER)]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $::env(LIB_DIR)/$macro.lib
}

# the top's lanes, at the same corner
if { [info exists ::env(VIEW_EXTRA_LIBS)] } {
    foreach library $::env(VIEW_EXTRA_LIBS) {
        read_liberty $library
    }
}

read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file rootname $::env(VIEW_LIB)].spef
write_spef $spef
read_spef $spef
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name $::env(VIEW_LEVEL)_$::env(VIEW_CORNER) $::env(VIEW_LIB)
