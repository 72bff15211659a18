../../../rtl/common/lue_pkg.sv
../../../rtl/common/lue_m31_mul.sv
../../../rtl/top/lue_final_rounds.sv
top_arith_ref_pkg.sv
tb_final_rounds.sv
