# Abstract of a hardened partition
read_db $::env(DESIGN_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
