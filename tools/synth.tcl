# Synthesis of one level with gatesyn, driven by the variables of tools.mk

proc env_list { name } {
    if { [info exists ::env($name)] } {
        return $::env($name)
    }
    return {}
}

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# libraries, slow corner, the first sets the units
foreach lib [env_list SYNTH_LIBS] {
    read_liberty $lib
}
set_dont_use [env_list SYNTH_DONT_USE]

# same registers and polarity as the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_thread_count $::env(SYNTH_THREADS)

set rtl_options {}
foreach dir [env_list SYNTH_INCLUDE_DIRS] {
    lappend rtl_options -include $dir
}
foreach box [env_list SYNTH_BLACKBOXES] {
    lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}[env_list SYNTH_FILES]

# Test-mode selects stay modules of their own, so that no merging with the
# logic behind them lets a bypassed input reach registers in functional mode.
set keep [env_list SYNTH_KEEP_MODULES]
if { [llength $keep] > 0 } {
    set_keep_hierarchy {*}$keep
}
link_design

# constraints may source the sign-off helper
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Instantiated kit cells are kept as written: clock gates even where their
# enable is constant, because scan and the reset hold some of them open, and
# the test-mode selects, whose form decides what reaches the registers.
set kit_cells [get_cells -hierarchical -quiet -filter "ref_name =~ *_ASAP7_75t_*"]
if { [llength $kit_cells] > 0 } {
    set_dont_touch $kit_cells
}
puts "instantiated kit cells kept: [llength $kit_cells]"

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
