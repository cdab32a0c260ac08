../../../rtl/eq_pkg.sv
../../../rtl/booth_rows.sv
../../../rtl/carry_save_tree.sv
../../../rtl/clock_gate.sv
../../../rtl/mac_lane.sv
tb_mac_lane.sv
