../../../rtl/eq_pkg.sv
../../../rtl/booth_multiplier.sv
../../../rtl/recip_unit.sv
../../../rtl/slicer.sv
../../../rtl/scalar_unit.sv
tb_scalar_unit.sv
