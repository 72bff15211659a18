tb/lue_field_pkg.sv
tb/lue_tb_pkg.sv
tb/lue_ingress_driver.sv
tb/lue_commit_engine.sv
tb/lue_ring_driver.sv
tb/lue_core_monitor.sv
tb/lue_ring_monitor.sv
tb/lue_case_checker.sv
tb/lue_tb.sv
