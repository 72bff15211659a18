# Lane partition, functional mode. Times in ps, loads in fF.
# The flow reads this file alone, with scan_en left free, so that repair also
# sees the shift paths; sign-off adds mode_func.sdc.

# test_mode only takes the reset past its register or synchronizer for scan
# capture, and is held low in functional use.
set_case_analysis 0 [get_ports test_mode]

# clock
create_clock -name clk -period 901 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The kit has one view of each memory for every corner, so its delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets toward the top, counted from the mean clock arrival at the lane's registers.
# The top's own registers sit in the spine next to the lane's pins and take the other half.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# down bus and reset, from top registers
set_input_delay {*}$core -max 450 [get_ports {dn_* rst}]
set_input_delay {*}$core -min 0 [get_ports {dn_* rst}]

# up bus, to top registers
set_output_delay {*}$core -max 450 [get_ports {up_*}]
set_output_delay {*}$core -min 0 [get_ports {up_*}]

# scan ports, timed at the core clock in this mode
set_input_delay {*}$core -max 450 [get_ports {scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_in*}]
set_output_delay {*}$core -max 450 [get_ports {scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {scan_out*}]
