# Top, functional mode. Times in ps, loads in fF.
# The flow reads this file alone, with scan_en left free, so that repair also
# sees the shift paths; sign-off adds mode_func.sdc.

# test_mode only takes the reset past its register or synchronizer for scan
# capture, and is held low in functional use.
set_case_analysis 0 [get_ports test_mode]

# clocks
create_clock -name clk -period 901 [get_ports clk]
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

# Budgets of the neighbours, counted from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival clk_ring]

# ingress, west
set_input_delay {*}$core -max 405 [get_ports {in_valid in_cmd in_data*}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_cmd in_data*}]
set_output_delay {*}$core -max 405 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]

# egress and challenge, east
set_output_delay {*}$core -max 360 [get_ports {out_*}]
set_output_delay {*}$core -min 0 [get_ports {out_*}]
set_input_delay {*}$core -max 450 [get_ports {chal_*}]
set_input_delay {*}$core -min 0 [get_ports {chal_*}]

# register ring, south
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_*}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_*}]

# Scan ports carry data only in shift, which shift.sdc times at 10 ns. Here
# the tester takes only 10 ps at the core clock, so that the wire from a
# chain's end in a far lane to the north pins may take the rest of the period.
# Chain 55 shifts on the ring clock and the others on the core clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 55} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 10 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 10 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 10 [get_ports {scan_in[55]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[55]}]
set_output_delay {*}$ring -max 10 [get_ports {scan_out[55]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[55]}]

# The challenge's second register is written at least a cycle before the down
# bus takes it as message data (an assertion in the top checks this), so its
# path through the shared mux to the column registers has two cycles.
set_multicycle_path 2 -setup -from [get_cells {u_challenge.challenge*}] -to [get_cells {u_down_bus.dn_data*}]
set_multicycle_path 1 -hold -from [get_cells {u_challenge.challenge*}] -to [get_cells {u_down_bus.dn_data*}]

# The reset pins are asynchronous and each feeds only its own synchronizer.
set_max_delay 901 -ignore_clock_latency -from [get_ports {rst_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_n rst_ring_n}]

# The ring copies cross by four-phase handshakes whose data is held stable for
# at least two cycles of the receiving clock, so a bound of one core period on
# every crossing path is enough and keeps the skew between data bits small.
set_max_delay 901 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_ring]
set_max_delay 901 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk]
