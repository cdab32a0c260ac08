../../../rtl/booth_multiplier.sv
../../../rtl/recip_unit.sv
tb_recip_unit.sv
