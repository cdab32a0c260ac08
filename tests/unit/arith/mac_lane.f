../../../rtl/eq_pkg.sv
../../../rtl/booth_multiplier.sv
../../../rtl/mac_lane.sv
tb_mac_lane.sv
