# Lane macros along the far edge and the sides, pin edges toward the logic

source $::env(FLOW_DIR)/common/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set left [expr { [$core xMin] / double($dbu) }]
set bottom [expr { [$core yMin] / double($dbu) }]
set right [expr { [$core xMax] / double($dbu) }]
set top [expr { [$core yMax] / double($dbu) }]
set middle [expr { ($left + $right) / 2.0 }]
set gap 1.08

set columns [instances_of fakeram_256x128]
set prefixes [instances_of fakeram7_64x256]
set banks [instances_of fakeregfile_128x64]
if { [llength $columns] != 4 || [llength $prefixes] != 2 || [llength $banks] != 2 } {
    error "lane macros: expected 4 column, 2 prefix and 2 bank memories"
}

set column_height 84.0
set column_width 16.72
set prefix_width 33.25
set prefix_height 46.8
set bank_width 8.36
set bank_height 33.6
set column_y [snap_down [expr { $top - $column_height }]]
set prefix_y [snap_down [expr { $column_y - $gap - $prefix_height }]]
set bank_y [snap_down [expr { $column_y - $gap - $bank_height }]]
set west [snap_up $left]
set east_column [snap_down [expr { $right - $column_width }]]
set east_prefix [snap_down [expr { $right - $prefix_width }]]
set inner_column [snap_down [expr { $middle - $column_width }]]
set inner_bank [snap_down [expr { $middle - $bank_width }]]

# west side, pins face east
put_macro [lindex $columns 0] $west $column_y MY
put_macro [lindex $prefixes 0] $west $prefix_y MY

# east side, pins face west
put_macro [lindex $columns 1] $east_column $column_y R0
put_macro [lindex $prefixes 1] $east_prefix $prefix_y R0

# Middle of the far edge, back to back, with the counter banks below. The
# inner column memories abut, because a gap of a fraction of the M5 pitch
# between their M4 obstructions is a spacing fault that no wire can mend.
put_macro [lindex $columns 2] $inner_column $column_y R0
put_macro [lindex $columns 3] [expr { $inner_column + $column_width }] $column_y MY
put_macro [lindex $banks 0] $inner_bank $bank_y R0
put_macro [lindex $banks 1] [snap_up [expr { $inner_bank + $bank_width }]] $bank_y MY
