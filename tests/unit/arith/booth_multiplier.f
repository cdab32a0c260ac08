../../../rtl/booth_multiplier.sv
tb_booth_multiplier.sv
