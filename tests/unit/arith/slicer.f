../../../rtl/slicer.sv
tb_slicer.sv
