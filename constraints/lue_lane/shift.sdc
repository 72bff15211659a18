# Lane partition, scan shift at 100 MHz. Times in ps, loads in fF.

# Shift holds scan_en high, and test_mode takes the reset past its register.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Every port is timed at the tester's 4 ns budget.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 4000 [get_ports {dn_* rst scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {dn_* rst scan_in*}]
set_output_delay {*}$core -max 4000 [get_ports {up_* scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {up_* scan_out*}]
