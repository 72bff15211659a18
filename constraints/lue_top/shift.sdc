# Top, scan shift at 100 MHz on both clocks. Times in ps, loads in fF.

# Shift holds scan_en high, and test_mode takes the resets past their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The kit allows 60 ps of slew in a clock network. The tree and repair only
# keep to it where the constraints say so, and the port wires and trunks to
# the spine's centre had reached 118 to 134 ps (top-a-12).
set_max_transition 60 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every port is timed at the tester's 4 ns budget, on the clock of its domain.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$core -max 4000 [get_ports {in_valid in_cmd in_data* chal_* rst_n}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_cmd in_data* chal_* rst_n}]
set_output_delay {*}$core -max 4000 [get_ports {in_ready out_*}]
set_output_delay {*}$core -min 0 [get_ports {in_ready out_*}]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_* rst_ring_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_* rst_ring_n}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_*}]

# Chains 0 to 54 shift on the core clock and chain 55 on the ring clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 55} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports {scan_in[55]}]
set ring_scan_out [get_ports {scan_out[55]}]
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 4000 $ring_scan_in
set_input_delay {*}$ring -min 0 $ring_scan_in
set_output_delay {*}$ring -max 4000 $ring_scan_out
set_output_delay {*}$ring -min 0 $ring_scan_out

# The tester holds the resets inactive while it shifts. test_mode takes rst_n
# past its synchronizer, so it also reaches the ring's reset synchronizer,
# where the handshake bound below would count the tester's 4 ns against
# 901 ps. That crossing is bound by the shift period instead.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk_ring]

# The ring copies cross by four-phase handshakes, as in the functional mode.
set_max_delay 901 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_max_delay 901 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
