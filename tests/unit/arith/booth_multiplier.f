../../../rtl/booth_rows.sv
../../../rtl/carry_save_tree.sv
../../../rtl/booth_multiplier.sv
tb_booth_multiplier.sv
