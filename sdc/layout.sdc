# mode pins in the layout
# test_mode is static in every mode and no mode times its edges, but left free at the functional period it
# made the reset pins of all 11,400 flops the worst ends of placement (-2.7 ns), whose timing weights then
# went to them and not to the engine. The layout therefore holds it at its functional value. scan_en stays
# free, so that the scan chains get hold repair.
set_case_analysis 0 [get_ports test_mode]

# scan_en changes only in scan shift, whose period is 40 ns, where sign-off times it. At the functional
# period its 11,400 scan-enable pins were the worst ends of the clock tree step (-0.97 ns), so repair
# spent itself on them and left the lane's operand paths. The layout gives these paths five functional
# periods (34.7 ns, still under the shift period) and keeps their hold at the first edge, so that the
# scan chains still get hold repair.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
