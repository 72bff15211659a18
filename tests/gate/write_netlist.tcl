# Verilog netlist of a saved layout stage
read_db $::env(DESIGN_DB)
write_verilog $::env(DESIGN_NETLIST)
