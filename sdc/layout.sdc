# mode pins in the layout
# test_mode is static in every mode and no mode times its edges, but left free at the functional period it
# made the reset pins of all 11,400 flops the worst ends of placement (-2.7 ns), whose timing weights then
# went to them and not to the engine. The layout therefore holds it at its functional value. scan_en and
# mbist_en stay free at the functional period, as capture and mbist time them, so that repair builds
# the scan enable's tree to the capture edge and the scan chains get hold repair.
set_case_analysis 0 [get_ports test_mode]
