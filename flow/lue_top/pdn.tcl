# Top power grid: rails and M5/M6 straps in the spine and channels, M7 over
# everything to reach the lanes' M6 pins, and M8/M9 fed from the bumps

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins $::env(POWER_PIN_LAYER)
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um, as in the lane: with 5.4 um the 18 nm M2 rails left
# clock buffers at the spine's edges 1.59% down (top-a-12), over the top's 1.5%.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.0

# M8 and M9 straps of the two rails alternate evenly, so that a bump's pad
# covers two straps of its own rail. At a 20 um pitch a pad met one strap, and
# the drop at the outer lanes' pins reached 2.8% (top-a-38).
set upper_pitch $::env(UPPER_STRAP_PITCH)
set upper_spacing [expr { $upper_pitch / 2 - 1.6 }]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing $upper_spacing -pitch $upper_pitch -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing $upper_spacing -pitch $upper_pitch -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default via arrays between these straps break the cut spacing rules.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# lanes, joined from their M6 pins to the M7 straps above them
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lue_lane \
    -orient {R0 MX} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.078 0.078}
