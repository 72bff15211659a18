# Worst setup and hold of a hand-off netlist from its own SDC and SPEF, with
# no database and no file of the sign-off command

set corner_tag [dict get {slow SS typical TT fast FF} $::env(CHECK_CORNER)]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]] 0]
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $::env(LIB_DIR)/$macro.lib
}
foreach library $::env(CHECK_EXTRA_LIBS) {
    read_liberty $library
}

read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_LEVEL)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)

puts "clocks [llength [all_clocks]]"
foreach clock [all_clocks] {
    puts "clock [get_name $clock] propagated [$clock is_propagated]"
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
