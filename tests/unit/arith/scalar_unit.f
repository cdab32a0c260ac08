../../../rtl/eq_pkg.sv
../../../rtl/booth_rows.sv
../../../rtl/carry_save_tree.sv
../../../rtl/booth_multiplier.sv
../../../rtl/recip_unit.sv
../../../rtl/slicer.sv
../../../rtl/clock_gate.sv
../../../rtl/scalar_unit.sv
tb_scalar_unit.sv
