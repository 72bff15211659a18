# Scan flop swap after the floorplan
#
# The kit has no scan flop with the pins of DFFHQN, so each flop is rebuilt
# under its own name as the SDFH of the same drive and threshold, with the same
# D, CLK and QN nets. SE goes to the scan enable port, SI stays open until the
# chains are stitched after global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE)] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive flavour] } {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if { $scan_master eq "NULL" } {
        error "no scan flop for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if { $net ne "NULL" } {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"

# clock gates from the RTL stay as written
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
if { [llength $gates] > 0 } {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"
