# Insertion delay, skew and clock slew of a routed level at one corner and in one mode

proc fail {message} {
    puts "clock: FAIL $message"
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

proc optional {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set level [need CLOCK_LEVEL]
set mode [need CLOCK_MODE]
set corner [need CLOCK_CORNER]
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
    fail "unknown corner $corner"
}
set corner_tag [dict get $corner_tags $corner]
set out [need CLOCK_OUT]
file mkdir [file dirname $out]

set slew_limit [optional CLOCK_SLEW_LIMIT 60]
if {![string is double -strict $slew_limit] || $slew_limit <= 0} {
    fail "slew limit '$slew_limit' is not a positive number"
}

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
set lane_lib ""
if {$level eq "lue_top"} {
    set lane_lib [need_file [need CLOCK_LANE_LIB]]
    if {![string match *_${corner}.lib [file tail $lane_lib]]} {
        fail "$lane_lib is not the lane's $corner view"
    }
    read_liberty $lane_lib
}
if {[sta::time_ui_sta 1] != 1e-12 || [sta::capacitance_ui_sta 1] != 1e-15} {
    fail "command units are not ps and fF"
}

# layout and link
read_db [need_file [need CLOCK_DB]]
if {![sta::network_is_linked]} {
    fail "the design is not linked"
}
set design [[ord::get_db_block] getName]
if {$design ne $level} {
    fail "the database holds $design, not $level"
}

# Taps and fill have no timing view, and every other master needs one.
set physical_types {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set unlinked 0
dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    if {[$master getType] in $physical_types} {
        continue
    }
    if {![llength [get_lib_cells -quiet */$name]]} {
        puts "clock: no library cell for master $name ($count instances)"
        incr unlinked $count
    }
}
if {$unlinked} {
    fail "$unlinked instances have no library cell"
}

# constraints of the mode, on the built tree
set ::clock_tree_built 1
set sdc_files [need CLOCK_SDC]
puts "clock: constraints begin"
foreach sdc $sdc_files {
    if {[catch {read_sdc [need_file $sdc]} message]} {
        fail "constraints $sdc: $message"
    }
}
puts "clock: constraints end"
set_propagated_clock [all_clocks]

# Latencies are taken without the on-chip derates, as the lane's view gives
# them, so that the lane and the top add up.
unset_timing_derate

# parasitics, extracted here unless a file is given
set spef [optional CLOCK_SPEF ""]
if {$spef eq ""} {
    set spef [need CLOCK_SPEF_OUT]
    define_process_corner -ext_model_index 0 $corner_tag
    extract_parasitics -ext_model_file [need_file [need RCX_RULES]]
    write_spef $spef
}
need_file $spef
puts "clock: parasitics begin"
read_spef $spef
puts "clock: parasitics end"

# Outputs that drive nothing have no wire, and every other driver must be
# annotated. The unannotated names are kept to check the clock nets below.
set unannotated_pins {}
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
        if {$name eq "" || $section eq ""} {
            continue
        }
        dict set ::unannotated_pins $name $section
        if {$section ne "unannotated"} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            incr loaded
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || $net eq "NULL"} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] + [llength $outputs]} {
            incr loaded
        }
    }
    set nets [sta::network_net_count]
    puts "clock: annotation $unannotated unannotated drivers, $loaded of them with loads, $partial partial, $nets nets"
    if {$loaded + $partial > 0.001 * $nets} {
        fail "parasitics missing on $loaded driven nets and partial on $partial of $nets"
    }
}
check_annotation

# Each table of the lane's clock pin, min_clock_tree_path and
# max_clock_tree_path, gives the lane's own insertion delay against the
# transition at the pin.
proc numbers {text} {
    return [split [string map {" " "" "\\" "" "\n" ""} $text] ,]
}

proc lane_tree_tables {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {library\s*\(\s*"?(\w+)"?\s*\)} $text -> library] || $library ne "lue_lane_$::corner"} {
        fail "$path holds library '[expr {[info exists library] ? $library : ""}]', not lue_lane_$::corner"
    }
    set templates {}
    foreach {-> name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
        if {[regexp {index_1\s*\(\s*"([^"]*)"} $body -> index]} {
            dict set templates $name [numbers $index]
        }
    }
    set start [string first {pin("clk")} $text]
    if {$start < 0} {
        fail "$path has no pin clk"
    }
    set end [string first {pin(} $text [expr {$start + 1}]]
    set pin_text [string range $text $start [expr {$end < 0 ? "end" : $end - 1}]]
    set tables {}
    foreach side {min max} {
        set at [string first "timing_type : ${side}_clock_tree_path" $pin_text]
        if {$at < 0} {
            fail "$path has no ${side}_clock_tree_path on clk"
        }
        set rest [string range $pin_text $at end]
        if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $rest -> template body]} {
            fail "$path has no rise table in ${side}_clock_tree_path"
        }
        if {[regexp {index_1\s*\(\s*"([^"]*)"} $body -> index]} {
            set index [numbers $index]
        } elseif {[dict exists $templates $template]} {
            set index [dict get $templates $template]
        } else {
            fail "$path has no template $template"
        }
        regexp {values\s*\(\s*"([^"]*)"} $body -> values
        set values [numbers $values]
        if {[llength $index] != [llength $values] || [llength $index] < 2} {
            fail "$path: ${side}_clock_tree_path table does not match its index"
        }
        dict set tables $side [list $index $values]
    }
    return $tables
}

# linear between the points, and past the ends along the end segments
proc table_value {table slew} {
    lassign $table index values
    set last [expr {[llength $index] - 2}]
    set segment $last
    for {set i 0} {$i < $last} {incr i} {
        if {$slew < [lindex $index [expr {$i + 1}]]} {
            set segment $i
            break
        }
    }
    set x0 [lindex $index $segment]
    set x1 [lindex $index [expr {$segment + 1}]]
    set y0 [lindex $values $segment]
    set y1 [lindex $values [expr {$segment + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set lane_tables {}
if {$lane_lib ne ""} {
    set lane_tables [lane_tree_tables $lane_lib]
}

# A pin's own slew, the worse of its two edges, and the arrival of the
# clock's rising edge, which is a fall at a pin behind an odd number of
# inverters.
proc pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc pin_arrival {pin inverted} {
    set edge [expr {$inverted ? "fall" : "rise"}]
    set value [get_property $pin arrival_max_$edge]
    if {![string is double -strict $value]} {
        fail "no arrival at [get_full_name $pin]"
    }
    return $value
}

# Walks the clock's network from its source through buffers, inverters and
# clock gates. Every load that is none of those ends the walk and is a sink.
proc walk_clock {clock} {
    set network {}
    set sinks {}
    set nets {}
    set stages 0
    set gates 0
    set pending {}
    set sources {}
    foreach source [get_property $clock sources] {
        dict set network [get_full_name $source] [list $source 0]
        lappend sources [get_full_name $source]
        lappend pending $source 0
    }
    while {[llength $pending]} {
        set pending [lassign $pending driver inverted]
        set net [get_nets -quiet -of_objects $driver]
        if {![llength $net] || $net eq "NULL"} {
            continue
        }
        lappend nets [get_full_name $net] [get_full_name $driver]
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set name [get_full_name $load]
            if {[dict exists $network $name]} {
                continue
            }
            set cell [get_cells -of_objects $load]
            set library_cell [get_property $cell liberty_cell]
            set kind other
            if {$library_cell ne ""} {
                if {[get_property $library_cell is_buffer]} {
                    set kind buffer
                } elseif {[get_property $library_cell is_inverter]} {
                    set kind inverter
                } elseif {[get_property $library_cell is_clock_gate] && [get_property $load is_clock]} {
                    set kind gate
                } elseif {[get_property $cell ref_name] eq "lue_lane"} {
                    set kind lane
                } elseif {[get_property $library_cell is_macro] || [get_property $library_cell is_memory]} {
                    set kind macro
                } elseif {[get_property $load is_register_clock]} {
                    set kind register
                }
            }
            dict set network $name [list $load $inverted]
            if {$kind in {buffer inverter gate}} {
                incr stages
                if {$kind eq "gate"} {
                    incr gates
                }
                set next [expr {$kind eq "inverter" ? !$inverted : $inverted}]
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    dict set network [get_full_name $output] [list $output $next]
                    lappend pending $output $next
                }
            } else {
                dict lappend sinks $kind [list $load $inverted]
            }
        }
        foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
            dict lappend sinks port [list $port $inverted]
        }
    }
    return [list $network $sinks $nets $stages $gates $sources]
}

proc figure {value} {
    return [expr {$value eq "-" ? "-" : [format %.1f $value]}]
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list [lindex $sorted 0] [lindex $sorted end] $mean]
}

set results [open $out.tsv w]
proc result {args} {
    puts $::results [join $args \t]
}
set report [open $out.rpt w]
proc note {line} {
    puts $::report $line
}
note "$level, mode $mode, corner $corner, slew limit $slew_limit ps"

set over_limit {}
set clocks [all_clocks]
if {![llength $clocks]} {
    fail "mode $mode has no clock"
}
foreach clock $clocks {
    set clock_name [get_name $clock]
    lassign [walk_clock $clock] network sinks nets stages gates sources

    # sinks by kind, and the timer's own count of register clock pins
    set counts {}
    foreach kind {register macro lane other port} {
        dict set counts $kind [expr {[dict exists $sinks $kind] ? [llength [dict get $sinks $kind]] : 0}]
    }
    set timer_pins {}
    foreach pin [all_registers -clock_pins -clock $clock_name] {
        if {![get_property [get_property [get_cells -of_objects $pin] liberty_cell] is_clock_gate]} {
            dict set timer_pins [get_full_name $pin] 1
        }
    }
    # The register file's write clock is a clock pin that the timer does not
    # list among the register clock pins, so macros may have more.
    set walked 0
    set unmatched 0
    foreach kind {register macro lane} {
        if {![dict exists $sinks $kind]} {
            continue
        }
        foreach item [dict get $sinks $kind] {
            set pin [lindex $item 0]
            set name [get_full_name $pin]
            incr walked
            if {[dict exists $timer_pins $name]} {
                dict unset timer_pins $name
            } elseif {$kind ne "macro" || ![get_property $pin is_clock]} {
                puts "clock: $clock_name: $kind pin $name is no register clock pin to the timer"
                incr unmatched
            }
        }
    }
    if {$walked == 0} {
        fail "clock $clock_name reaches no register, macro or lane"
    }
    foreach name [lrange [dict keys $timer_pins] 0 9] {
        puts "clock: $clock_name: register clock pin $name is not reached by the walk"
    }
    if {$unmatched || [dict size $timer_pins]} {
        fail "clock $clock_name: the walk and the timer disagree on [expr {$unmatched + [dict size $timer_pins]}] clock pins"
    }
    foreach kind {other port} {
        if {[dict exists $sinks $kind]} {
            foreach item [lrange [dict get $sinks $kind] 0 9] {
                note "$clock_name: load that is no clock pin: [get_full_name [lindex $item 0]]"
            }
        }
    }

    # every clock net with its wires
    set bare 0
    foreach {net driver} $nets {
        if {[dict exists $::unannotated_pins $driver]} {
            incr bare
            note "$clock_name: no parasitics on $net"
        }
    }
    if {$bare} {
        fail "clock $clock_name: $bare of its nets have no parasitics"
    }

    # insertion delay at registers and macros
    set arrivals {}
    set first ""
    set last ""
    foreach kind {register macro} {
        if {![dict exists $sinks $kind]} {
            continue
        }
        foreach item [dict get $sinks $kind] {
            lassign $item pin inverted
            set arrival [pin_arrival $pin $inverted]
            lappend arrivals $arrival
            if {$first eq "" || $arrival < [lindex $first 0]} {
                set first [list $arrival [get_full_name $pin]]
            }
            if {$last eq "" || $arrival > [lindex $last 0]} {
                set last [list $arrival [get_full_name $pin]]
            }
        }
    }
    set registers [expr {[dict get $counts register] + [dict get $counts macro]}]
    if {$registers} {
        lassign [statistics $arrivals] low high mean
        set skew [expr {$high - $low}]
    } else {
        lassign {- - - -} low high mean skew
    }

    # Each lane adds its own tree behind its pin, as its view gives it for
    # the pin's transition, early for the first register and late for the
    # last.
    set pin_arrivals {}
    set inside_low ""
    set inside_high ""
    if {[dict get $counts lane]} {
        foreach item [lsort -index 0 [lmap item [dict get $sinks lane] {
            list [get_full_name [lindex $item 0]] {*}$item
        }]] {
            lassign $item name pin inverted
            set arrival [pin_arrival $pin $inverted]
            set slew [get_property $pin slew_max_[expr {$inverted ? "fall" : "rise"}]]
            set early [expr {$arrival + [table_value [dict get $lane_tables min] $slew]}]
            set late [expr {$arrival + [table_value [dict get $lane_tables max] $slew]}]
            lappend pin_arrivals $arrival
            note [format "%s: lane pin %s arrival %.1f slew %.1f, first register %.1f, last %.1f" \
                $clock_name $name $arrival $slew $early $late]
            result $mode $corner $clock_name lane $name [format %.1f $arrival] [format %.1f $slew] \
                [format %.1f $early] [format %.1f $late]
            if {$inside_low eq "" || $early < $inside_low} {
                set inside_low $early
            }
            if {$inside_high eq "" || $late > $inside_high} {
                set inside_high $late
            }
        }
        lassign [statistics $pin_arrivals] lane_low lane_high lane_mean
        set block_low [expr {$registers ? min($low, $inside_low) : $inside_low}]
        set block_high [expr {$registers ? max($high, $inside_high) : $inside_high}]
        set block_skew [expr {$block_high - $block_low}]
    } else {
        lassign {- - - - - -} lane_low lane_high lane_mean block_low block_high block_skew
    }

    # Worst slew over the cells' pins of the network, sinks included. The
    # source port's slew comes from the driving cell of the constraints, and
    # is reported apart.
    set worst_slew 0
    set worst_pin ""
    set pins 0
    set slews {}
    dict for {name item} $network {
        set pin [lindex $item 0]
        set slew [pin_slew $pin]
        if {$name in $sources} {
            note [format "%s: source port %s slew %.1f" $clock_name $name $slew]
            continue
        }
        incr pins
        lappend slews [list $slew $name]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $name
        }
        if {$slew > $slew_limit} {
            lappend over_limit [list $slew $name $clock_name]
        }
    }
    result $mode $corner $clock_name clock \
        [dict get $counts register] [dict get $counts macro] [dict get $counts lane] \
        [dict get $counts other] [dict get $counts port] $stages $gates $pins \
        {*}[lmap value [list $low $high $mean $skew $lane_low $lane_high $lane_mean \
            $block_low $block_high $block_skew $worst_slew] {figure $value}] $worst_pin
    note [format "%s: %d registers, %d macros, %d lanes, %d buffers, inverters and gates (%d gates), %d pins" \
        $clock_name [dict get $counts register] [dict get $counts macro] [dict get $counts lane] \
        $stages $gates $pins]
    if {$registers} {
        note [format "%s: insertion %.1f to %.1f, mean %.1f, skew %.1f" $clock_name $low $high $mean $skew]
        note "$clock_name: first register [lindex $first 1]"
        note "$clock_name: last register [lindex $last 1]"
    }
    if {$block_skew ne "-"} {
        note [format "%s: with the lanes' own trees %.1f to %.1f, skew %.1f" \
            $clock_name $block_low $block_high $block_skew]
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
        note [format "%s: slew %.1f at %s" $clock_name {*}$item]
    }

    # the sinks alone, and those whose active edge is the clock's fall
    set sink_slew 0
    set sink_pin ""
    set falling 0
    foreach kind {register macro lane} {
        if {![dict exists $sinks $kind]} {
            continue
        }
        foreach item [dict get $sinks $kind] {
            lassign $item pin inverted
            set slew [pin_slew $pin]
            if {$slew > $sink_slew} {
                set sink_slew $slew
                set sink_pin [get_full_name $pin]
            }
            if {$inverted} {
                incr falling
            }
        }
    }
    foreach pin [all_registers -clock_pins -fall_clock $clock_name] {
        incr falling
    }
    note [format "%s: worst slew at a sink %.1f at %s" $clock_name $sink_slew $sink_pin]
    note "$clock_name: $falling sinks behind an odd number of inverters or on the falling edge"
    flush $results
}

# the timer's own view, for comparison
with_output_to_variable timer_report {
    report_clock_latency -digits 1 -include_internal_latency
    report_clock_skew -digits 1 -include_internal_latency
}
note $timer_report

set over_limit [lsort -real -decreasing -index 0 $over_limit]
foreach item $over_limit {
    lassign $item slew name clock_name
    set line [format "slew %.1f ps at %s (%s) over the limit of %s ps" $slew $name $clock_name $slew_limit]
    note $line
    if {[lsearch -exact $over_limit $item] < 10} {
        puts "clock: $line"
    }
}
close $report
close $results

if {[llength $over_limit]} {
    fail "[llength $over_limit] clock pins over the slew limit of $slew_limit ps at the $corner corner in mode $mode"
}
puts "clock: done"
