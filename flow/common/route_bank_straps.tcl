# Extra M5 straps over the counter banks
#
# The memories' grid joins each macro's M4 rails only where a lane strap
# crosses it, which over a counter bank is one strap pair of each net. The
# banks' 2 mW then dropped 1% at their centre, twice the lane's share, so
# they get a strap pair every 1.35 um before global routing.

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing
define_pdn_grid -name banks -macro -cells {fakeregfile_128x64} -voltage_domains CORE \
    -grid_over_boundary
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen
