../../../rtl/common/lue_pkg.sv
../../../rtl/common/lue_m31_mul.sv
../../../rtl/top/lue_total_inverter.sv
top_arith_ref_pkg.sv
tb_total_inverter.sv
