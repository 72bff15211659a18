# Macro helpers shared by both levels

# instances of a master, sorted by name
proc instances_of { master_name } {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if { [[$inst getMaster] getName] eq $master_name } {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

# Macro corners go on the M4 track grid, on which every macro pin then lies
proc snap_down { value } {
    return [expr { floor($value / 0.048 + 1e-6) * 0.048 }]
}

proc snap_up { value } {
    return [expr { ceil($value / 0.048 - 1e-6) * 0.048 }]
}

# location is the lower left corner of the placed outline
proc put_macro { name x y orientation } {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
