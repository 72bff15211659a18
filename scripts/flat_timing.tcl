# Timing of the top with its lanes linked as netlists, the same top with the
# lanes' timing views, or the lane alone, at one corner

proc fail {message} {
    puts "flat: FAIL $message"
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

set step [need FLAT_STEP]
set corner [need FLAT_CORNER]
if {![dict exists {slow SS fast FF} $corner]} {
    fail "unknown corner $corner"
}
set corner_tag [dict get {slow SS fast FF} $corner]
set other_corners {}
foreach name {slow SS typical TT fast FF} {
    if {$name ni [list $corner $corner_tag]} {
        lappend other_corners $name
    }
}

# Every corner shares one set of extraction rules, so the parasitics of two
# corners differ only in their file names. A file named for another corner
# is refused.
proc check_corner {path} {
    foreach word [split [file rootname [file tail $path]] {_.-}] {
        if {[lsearch -exact -nocase $::other_corners $word] >= 0} {
            fail "$path is named for corner $word, not $::corner"
        }
    }
}

proc check_spef {path design} {
    need_file $path
    check_corner $path
    set file [open $path]
    set found ""
    while {$found eq "" && [gets $file line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            break
        }
        regexp {^\*DESIGN\s+"([^"]*)"} $line -> found
    }
    close $file
    if {$found ne $design} {
        fail "$path describes design '$found', not $design"
    }
}

proc read_corner_libraries {} {
    set lib_dir [need LIB_DIR]
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${::corner_tag}_nldm_*.lib*]]
            if {![llength $found]} {
                fail "no $group $vt library for $::corner_tag in $lib_dir"
            }
            read_liberty [lindex $found 0]
        }
    }
    foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
        read_liberty [need_file $lib_dir/$macro.lib]
    }
}

# top parasitics from a saved layout
if {$step eq "parasitics"} {
    set spef [need FLAT_TOP_SPEF]
    check_corner $spef

    # Without libraries the session has no units, and the file's values
    # come out a million times too large.
    read_corner_libraries
    read_db [need_file [need FLAT_TOP_DB]]
    file mkdir [file dirname $spef]

    # A layout with global routes only gets estimated wires, which serve a
    # dry run of this script and nothing else.
    if {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)} {
        source [need_file [need PLATFORM_DIR]/setRC.tcl]
        estimate_parasitics -global_routing -spef_file $spef
    } else {
        define_process_corner -ext_model_index 0 $corner_tag
        extract_parasitics -ext_model_file [need_file [need RCX_RULES]]
        write_spef $spef
    }
    need_file $spef

    # taps and fill have no timing view, and the final netlist leaves them out
    if {[info exists ::env(FLAT_TOP_NETLIST_OUT)] && $::env(FLAT_TOP_NETLIST_OUT) ne ""} {
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $::env(FLAT_TOP_NETLIST_OUT)
    }
    puts "flat: parasitics written to $spef"
    exit 0
}

if {$step ne "timing"} {
    fail "unknown step $step"
}

# netlist: the lanes linked flat into the top; views: the top as sign-off
# times it, with each lane's Liberty view; alone: the lane on its own
set lanes [need FLAT_LANES]
if {$lanes ni {netlist views alone}} {
    fail "FLAT_LANES must be netlist, views or alone, not $lanes"
}
set out [need FLAT_OUT]
file mkdir [file dirname $out]
set lane_instances {}
if {$lanes eq "alone"} {
    set design lue_lane
    set netlist [need_file [need FLAT_LANE_NETLIST]]
    set spef [need FLAT_LANE_SPEF]
    check_spef $spef lue_lane
} else {
    set design lue_top
    set netlist [need_file [need FLAT_TOP_NETLIST]]
    set spef [need FLAT_TOP_SPEF]
    check_spef $spef lue_top
    for {set lane 0} {$lane < 8} {incr lane} {
        lappend lane_instances u_lane_$lane
    }
}
if {$lanes eq "netlist"} {
    set lane_netlist [need_file [need FLAT_LANE_NETLIST]]
    set lane_spef [need FLAT_LANE_SPEF]
    check_spef $lane_spef lue_lane
}
if {$lanes eq "views"} {
    set lane_lib [need_file [need FLAT_LANE_LIB]]
    check_corner $lane_lib
}
set modes {}
foreach {mode variable} {func FLAT_SDC_FUNC shift FLAT_SDC_SHIFT} {
    set files [need $variable]
    foreach sdc $files {
        need_file $sdc
    }
    lappend modes $mode $files
}

# libraries and netlists
read_corner_libraries
if {$lanes eq "views"} {
    read_liberty $lane_lib
}
if {[sta::time_ui_sta 1] != 1e-12 || [sta::capacitance_ui_sta 1] != 1e-15} {
    fail "command units are not ps and fF"
}
read_verilog $netlist
if {$lanes eq "netlist"} {
    read_verilog $lane_netlist
}

# Linking again for each mode is the way to drop the last mode's
# constraints, and the parasitics must then be read again too.
proc load_design {} {
    if {![link_design -no_black_boxes $::design]} {
        fail "link of $::design left cells without a library"
    }

    foreach instance $::lane_instances {
        set found [get_cells -quiet $instance]
        if {![llength $found]} {
            fail "no instance $instance"
        }
        set cell [get_property $found ref_name]
        if {$cell ne "lue_lane"} {
            fail "$instance is a $cell"
        }
        set hierarchical [get_property $found is_hierarchical]
        if {$::lanes eq "netlist" && !$hierarchical} {
            fail "$instance is linked to the lane's view, not its netlist"
        }
        if {$::lanes eq "views" && $hierarchical} {
            fail "$instance is linked to the lane's netlist, not its view"
        }
    }
    set unlinked 0
    foreach instance [get_cells -hierarchical *] {
        if {![get_property $instance is_hierarchical] && [get_property $instance liberty_cell] eq ""} {
            incr unlinked
            if {$unlinked <= 10} {
                puts "flat: no library cell for [get_full_name $instance]"
            }
        }
    }
    if {$unlinked} {
        fail "$unlinked instances are not linked to a library cell"
    }

    puts "flat: parasitics of [current_mode] begin"
    read_spef $::spef
    if {$::lanes eq "netlist"} {
        foreach instance $::lane_instances {
            read_spef -path $instance $::lane_spef
        }
    }
    puts "flat: parasitics of [current_mode] end"
    check_annotation
}

# Outputs that drive nothing (unused memory bits, adder carries) have no
# wire and no parasitics. Every other driver must be annotated.
proc check_annotation {} {
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set unannotated 0
    set partial 0
    set loaded 0
    set section ""
    foreach line [split $report \n] {
        set name [string trim $line]
        if {[regexp {^Found ([0-9]+) unannotated drivers} $name -> unannotated]} {
            set section unannotated
            continue
        }
        if {[regexp {^Found ([0-9]+) partially unannotated drivers} $name -> partial]} {
            set section partial
            continue
        }
        if {$name eq "" || $section ne "unannotated"} {
            continue
        }
        # A name that can't be found again counts as a driven net.
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            incr loaded
            puts "flat: no parasitics on $name, which is not found again"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] + [llength $outputs]} {
            incr loaded
            if {$loaded <= 10} {
                puts "flat: no parasitics on $name"
            }
        }
    }
    set nets [sta::network_net_count]
    puts "flat: annotation $unannotated unannotated drivers, $loaded of them with loads, $partial partial, $nets nets"
    result [current_mode] annotation missing $loaded
    result [current_mode] annotation partial $partial
    if {$loaded + $partial > 0.001 * $nets} {
        fail "parasitics missing on $loaded driven nets and partial on $partial"
    }
}

proc path_rows {mode kind label paths} {
    set rows {}
    foreach path [lrange $paths 0 4] {
        lappend rows [list $mode $kind $label [format %.1f [get_property $path slack]] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    return $rows
}

# The port budgets count from the mean clock arrival at the registers that a
# session sees (the helper that the constraints source). Linked flat, that
# would take in the lanes' registers, whose clock comes later than the top's,
# and move every port budget (7.8 ps at SS in the first run). Sign-off and the
# run with views count from the top's registers alone, so in the flat run the
# helper's list of registers is narrowed to the top's after each time the
# constraints source it.
proc top_registers_only {args} {
    if {$::lanes ne "netlist"} {
        return
    }
    set wrapped 0
    foreach helper {::clock_arrival::sinks ::clock_arrival::latencies} {
        if {[info commands $helper] eq ""} {
            continue
        }
        if {[string match "*top registers only*" [info body $helper]]} {
            incr wrapped
            continue
        }
        if {[info commands ${helper}_all] ne ""} {
            rename ${helper}_all {}
        }
        rename $helper ${helper}_all
        if {$helper eq "::clock_arrival::sinks"} {
            # {corner {pin latency}}
            proc $helper {clock} {
                # top registers only
                set found {}
                dict for {corner pins} [::clock_arrival::sinks_all $clock] {
                    dict for {pin time} $pins {
                        if {![string match u_lane_*/* [get_full_name $pin]]} {
                            dict set found $corner $pin $time
                        }
                    }
                }
                return $found
            }
        } else {
            # {clock {pin corners}}
            proc $helper {{skip {}}} {
                # top registers only
                set found {}
                dict for {clock pins} [::clock_arrival::latencies_all $skip] {
                    dict for {pin corners} $pins {
                        if {![string match u_lane_*/* [get_full_name $pin]]} {
                            dict set found $clock $pin $corners
                        }
                    }
                }
                return $found
            }
        }
        incr wrapped
    }
    if {[info commands ::at_mean_arrival] ne "" && !$wrapped} {
        fail "the constraints' clock arrival helper has neither of the lists of registers that the flat run narrows"
    }
}
trace add execution source leave top_registers_only

set results [open $out.tsv w]
proc result {args} {
    puts $::results [join $args \t]
}
set ::current_mode ""
proc current_mode {} {
    return $::current_mode
}
result corner $corner
result lanes $lanes

foreach {mode files} $modes {
    set ::current_mode $mode
    load_design
    set ::clock_tree_built 1
    puts "flat: constraints of $mode begin"
    foreach sdc $files {
        if {[catch {read_sdc $sdc} message]} {
            fail "constraints $sdc: $message"
        }
    }
    puts "flat: constraints of $mode end"
    set_propagated_clock [all_clocks]

    # The port budgets count from the mean clock arrival at the registers,
    # which takes in the lanes' registers only when they are linked flat.
    foreach clock [get_clocks *] {
        set name [get_name $clock]
        result $mode $name mean_arrival [format %.1f [mean_clock_arrival $name]]
    }

    # Mean arrival of clk at the top's own registers and at each lane's,
    # midway between early and late, which shows how well the top's tree
    # meets the lanes' registers.
    set sums {}
    foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
        set group top
        regexp {^(u_lane_[0-7])/} [get_full_name $pin] -> group
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {[string is double -strict $late] && [string is double -strict $early]} {
            dict lappend sums $group [expr {($late + $early) / 2.0}]
        }
    }
    dict for {group arrivals} $sums {
        result $mode clk arrival_$group [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
    }

    # totals
    foreach {kind side} {setup max hold min} {
        set paths [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            fail "$mode: no $kind path"
        }
        result $mode $kind wns [format %.1f [get_property [lindex $paths 0] slack]]
        result $mode $kind tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
        result $mode $kind failing [sta::endpoint_violation_count $side]
        foreach row [path_rows $mode $kind worst $paths] {
            result {*}$row
        }
    }
    result $mode all endpoints [sta::endpoint_count]

    set report $out.$mode.rpt
    foreach side {max min} {
        report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 1 >> $report
    }

    # Paths between registers across a lane's edge, into it through its
    # inputs and out of it through its outputs, and between the top's own
    # registers. Port paths are left out here, since their budgets move with
    # the mean clock arrival. With the views the lane pin ends or launches
    # the path, and -through takes it in both cases.
    set top_registers {}
    foreach register [all_registers] {
        if {![string match u_lane_* [get_full_name $register]]} {
            lappend top_registers $register
        }
    }
    set lane_inputs {}
    set lane_outputs {}
    foreach instance $lane_instances {
        foreach pin [get_pins -of_objects [get_cells $instance]] {
            if {[get_property $pin direction] eq "input"} {
                if {[get_property $pin lib_pin_name] ne "clk"} {
                    lappend lane_inputs $pin
                }
            } else {
                lappend lane_outputs $pin
            }
        }
    }
    foreach {kind side} {setup max hold min} {
        set groups {}
        if {[llength $lane_instances]} {
            lappend groups top [list -from $top_registers -to $top_registers]
            lappend groups into [list -from $top_registers -through $lane_inputs]
            lappend groups out_of [list -through $lane_outputs -to $top_registers]
        }
        foreach {label filter} $groups {
            set paths [find_timing_paths -path_delay $side {*}$filter \
                -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
            foreach row [path_rows $mode $kind $label $paths] {
                result {*}$row
            }
            if {$label ne "top"} {
                report_checks -path_delay $side {*}$filter -group_path_count 1 \
                    -fields {slew cap fanout} -digits 1 >> $report
            }
        }
    }

    # register to register inside a lane, seen only at the netlist
    if {$lanes eq "alone"} {
        set groups [list [get_cells *]]
    } elseif {$lanes eq "netlist"} {
        set groups {}
        foreach instance $lane_instances {
            lappend groups [get_cells $instance/*]
        }
    } else {
        set groups {}
    }
    foreach {kind side} {setup max hold min} {
        set inside {}
        set worst_cells {}
        foreach cells $groups {
            set paths [find_timing_paths -path_delay $side -from $cells -to $cells \
                -group_path_count 1 -sort_by_slack]
            set rows [path_rows $mode $kind inside $paths]
            if {[llength $rows] && ($worst_cells eq "" || [lindex $rows 0 3] < [lindex [lsort -real -index 3 $inside] 0 3])} {
                set worst_cells $cells
            }
            lappend inside {*}$rows
        }
        foreach row [lrange [lsort -real -index 3 $inside] 0 4] {
            result {*}$row
        }
        if {$worst_cells ne ""} {
            report_checks -path_delay $side -from $worst_cells -to $worst_cells -group_path_count 1 \
                -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
        }
    }
    flush $results
}

close $results
puts "flat: done $corner $lanes"
