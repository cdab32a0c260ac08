../../../rtl/booth_rows.sv
../../../rtl/carry_save_tree.sv
../../../rtl/booth_multiplier.sv
../../../rtl/recip_unit.sv
tb_recip_unit.sv
