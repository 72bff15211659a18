# Worst setup paths of the routed top at one corner, split into cell and wire delay

proc fail {message} {
    puts "paths: FAIL $message"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

proc need_file {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "missing file $path"
    }
    return $path
}

set corner [need PATHS_CORNER]
if {![dict exists {slow SS typical TT fast FF} $corner]} {
    fail "unknown corner $corner"
}
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
set count [need PATHS_COUNT]
set out [need PATHS_OUT]

# libraries
set lib_dir [need LIB_DIR]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*]]
        if {![llength $found]} {
            fail "no $group $vt library for $corner_tag in $lib_dir"
        }
        read_liberty [lindex $found 0]
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty [need_file $lib_dir/$macro.lib]
}
set lane_lib [need_file [need PATHS_LANE_LIB]]
if {![string match *_${corner}.lib [file tail $lane_lib]]} {
    fail "$lane_lib is not the lane's $corner view"
}
read_liberty $lane_lib
if {[sta::time_ui_sta 1] != 1e-12 || [sta::capacitance_ui_sta 1] != 1e-15} {
    fail "command units are not ps and fF"
}

# layout
read_db [need_file [need PATHS_DB]]
set block [ord::get_db_block]
if {[$block getName] ne "lue_top"} {
    fail "the database holds [$block getName], not lue_top"
}
set micron [$block getDbUnitsPerMicron]

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick as they are read, so the wires come first.
puts "paths: parasitics begin"
read_spef [need_file [need PATHS_SPEF]]
puts "paths: parasitics end"

set ::clock_tree_built 1
puts "paths: constraints begin"
foreach sdc [need PATHS_SDC] {
    read_sdc [need_file $sdc]
}
puts "paths: constraints end"
set_propagated_clock [all_clocks]

set results [open $out w]
proc result {args} {
    puts $::results [join $args \t]
}

# Outputs that drive nothing have no wire. Every other driver must be annotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found ([0-9]+) unannotated drivers} $annotation -> unannotated]} {
    fail "no annotation summary in: [string range $annotation 0 200]"
}
set partial 0
regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> partial
set loaded 0
set section ""
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[string match "Found *" $name]} {
        set section [expr {[string match "*partially*" $name] ? "partial" : "unannotated"}]
        continue
    }
    if {$name eq "" || $section ne "unannotated"} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        fail "unannotated driver $name is not found again"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        incr loaded
        puts "paths: no parasitics on $name"
    }
}
puts "paths: annotation $unannotated unannotated drivers, $loaded of them with loads, $partial partial"
result annotation $unannotated $loaded $partial [sta::network_net_count]

# cell centre, or the pin itself on a lane or a port, in um
proc location {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        set bterm [$::block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "no port $name in the layout"
        }
        set box [$bterm getBBox]
    } else {
        set instance [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$instance eq "NULL"} {
            fail "no instance for $name in the layout"
        }
        set box [$instance getBBox]
        if {[[$instance getMaster] isBlock]} {
            set iterm [$instance findITerm [get_property [get_lib_pins -of_objects $pin] name]]
            if {$iterm eq "NULL"} {
                fail "no pin $name in the layout"
            }
            set box [$iterm getBBox]
        }
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]]
}

proc distance {from to} {
    return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}

# wire and pin capacitance of the net that a driver pin drives, in fF
proc net_load {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
        fail "driver [get_full_name $pin] drives no net"
    }
    with_output_to_variable report { report_net -digits 3 $net }
    # a range gives the smaller and the larger of rise and fall
    if {![regexp {Wire capacitance: ([0-9.]+)\s} $report -> wire]
            || ![regexp {Pin capacitance: ([0-9.]+)(-([0-9.]+))?\s} $report -> low - high]} {
        fail "no capacitance of net [get_full_name $net] in: [string range $report 0 200]"
    }
    if {$high eq ""} {
        set high $low
    }
    return [list $wire $high]
}

proc cell_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    return [get_full_name [get_cells -of_objects $pin]]
}

# A path's points begin at the launching cell's output, so the launch counts
# from the clock's late arrival at that cell's clock pin.
proc launch_clock_arrival {pin} {
    set cell [cell_of $pin]
    if {$cell eq ""} {
        return ""
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $clock_pin lib_pin_name] in {CLK clk}} {
            return [get_property $clock_pin arrival_max_rise]
        }
    }
    fail "launching cell $cell has no clock pin"
}

proc write_path {kind rank path} {
    set pins {}
    set arrivals {}
    foreach point [get_property $path points] {
        lappend pins [get_property $point pin]
        lappend arrivals [get_property $point arrival]
    }
    set start [lindex $pins 0]
    set launch [launch_clock_arrival $start]
    if {$launch eq ""} {
        set launch [lindex $arrivals 0]
        set cell_delay 0.0
    } else {
        set cell_delay [expr {[lindex $arrivals 0] - $launch}]
        result point $kind $rank [get_full_name $start] [get_property [get_cells -of_objects $start] ref_name] cell \
            [format %.2f $cell_delay] [format %.2f [lindex $arrivals 0]]
    }

    set wire_delay 0.0
    set cells 0
    set buffers 0
    set inverters 0
    set start_place [location $start]
    set last_place $start_place
    set hops 0.0
    set wire_load 0.0
    set pin_load 0.0
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set from [lindex $pins [expr {$index - 1}]]
        set to [lindex $pins $index]
        set delay [expr {[lindex $arrivals $index] - [lindex $arrivals [expr {$index - 1}]]}]
        set cell [cell_of $to]
        set master ""
        if {$cell ne ""} {
            set master [get_property [get_cells -of_objects $to] ref_name]
        }
        if {$cell ne "" && $cell eq [cell_of $from]} {
            set arc cell
            set cell_delay [expr {$cell_delay + $delay}]
            incr cells
            if {[regexp {^(BUF|HB)} $master]} {
                incr buffers
            } elseif {[regexp {^INV} $master]} {
                incr inverters
            }
            set place [location $to]
            set hops [expr {$hops + [distance $last_place $place]}]
            set last_place $place
        } else {
            set arc wire
            set wire_delay [expr {$wire_delay + $delay}]
            lassign [net_load $from] wire pin
            set wire_load [expr {$wire_load + $wire}]
            set pin_load [expr {$pin_load + $pin}]
        }
        result point $kind $rank [get_full_name $to] $master $arc [format %.2f $delay] [format %.2f [lindex $arrivals $index]]
    }
    set end_place [location [lindex $pins end]]
    set hops [expr {$hops + [distance $last_place $end_place]}]

    result $kind $rank [get_full_name [get_property $path endpoint]] [get_full_name $start] \
        [format %.2f [get_property $path slack]] [format %.2f [expr {[lindex $arrivals end] - $launch}]] \
        [format %.2f $cell_delay] [format %.2f $wire_delay] $cells $buffers $inverters \
        {*}[lmap value [concat $start_place $end_place] {format %.2f $value}] \
        [format %.1f [distance $start_place $end_place]] [format %.1f $hops] \
        [format %.2f $wire_load] [format %.2f $pin_load]
}

# The router's timer takes an output port's reference register early, with
# reconvergence credit, and sign-off's timer takes it late, so outputs are
# ranked apart from the other endpoints.
set all [find_timing_paths -path_delay max -group_path_count [expr {10 * $count}] -endpoint_path_count 1 -sort_by_slack]
set inner {}
foreach path $all {
    if {![get_property [get_property $path endpoint] is_port]} {
        lappend inner $path
    }
}
if {[llength $inner] < $count} {
    fail "only [llength $inner] endpoints with setup paths"
}
result worst all [format %.2f [get_property [lindex $all 0] slack]]
result worst inner [format %.2f [get_property [lindex $inner 0] slack]]
set rank 0
foreach path [lrange $inner 0 [expr {$count - 1}]] {
    write_path path [incr rank] $path
}

# the worst endpoints of one group of registers, whatever their rank
set focus [need PATHS_FOCUS]
set focus_paths [find_timing_paths -path_delay max -to [get_cells $focus] -group_path_count 5 \
    -endpoint_path_count 1 -sort_by_slack]
if {![llength $focus_paths]} {
    fail "no setup path ends at $focus"
}
set focus_rank 0
foreach path [lrange $focus_paths 0 4] {
    write_path focus [incr focus_rank] $path
}

# worst output ports
set outputs [find_timing_paths -path_delay max -to [all_outputs] -group_path_count 5 -endpoint_path_count 1 \
    -sort_by_slack]
foreach path [lrange $outputs 0 4] {
    result output [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
        [format %.2f [get_property $path slack]]
}
result end
close $results
puts "paths: $rank paths written to $out"
