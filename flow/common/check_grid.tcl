# Supply nets of a saved stage: every shape and every cell on the grid

read_db $::env(DESIGN_DB)
set failed 0
foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net -error_file $::env(GRID_REPORT).$net } message] } {
        puts "grid $net: $message"
        set failed 1
    } else {
        puts "grid $net: connected"
    }
}
if { $failed } {
    exit 1
}
