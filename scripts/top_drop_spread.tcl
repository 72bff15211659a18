# Static drop of the top's supply net with each lane's current on its own
# M6 supply pins. Instance powers are sign-off's, the lanes' that of the
# lane's own sign-off run, and the net is fed at the bump points alone.

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet resistance: the platform's resistance per micron times the layer's
# width; M8 and M9, which the platform leaves without one, as M7
foreach {layer kohm_per_um} {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02
                              M5 1.93005E-02 M6 1.18619E-02 M7 1.25311E-02} {
    set routing [$tech findLayer $layer]
    $routing setResistance [expr { $kohm_per_um * [$routing getWidth] }]
}
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $cut] setResistance $ohms
}

# instance powers
set power [dict create]
set file [open $::env(POWER_TSV)]
gets $file
while { [gets $file line] >= 0 } {
    set fields [split $line "\t"]
    dict set power [lindex $fields 0] [lindex $fields 5]
}
close $file
set lanes 0
set others 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [[$inst getMaster] getName] eq "lue_lane" } {
        set_pdnsim_inst_power -inst [$inst getName] -power $::env(LANE_W)
        incr lanes
    } elseif { [dict exists $power $name] } {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $power $name]
        incr others
    }
}
puts "powers: $lanes lanes at $::env(LANE_W) W, $others other instances"

# outlines of the lanes, for the check of their currents
set outlines [open $::env(OUT_DIR)/lanes.txt w]
foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "lue_lane" } {
        set box [$inst getBBox]
        puts $outlines "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
close $outlines

# The net's pins become plain wires, so that only the bumps feed it.
set net [$block findNet $::env(NET)]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}

set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net $::env(NET) -vsrc $::env(VSRC) \
    -voltage_file $::env(OUT_DIR)/$::env(NET).voltage.csv
write_pg_spice -net $::env(NET) -vsrc $::env(VSRC) $::env(OUT_DIR)/$::env(NET).sp
