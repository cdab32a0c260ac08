source flow/setup.tcl
load_stage 11_detail_route

# electrical margin
# Sign-off allows 300 fF at a pin and the library's 2.507 ns of slew. The repair extracts the slow corner's
# wires as sign-off does and holds pins to 285 fF and 2.4 ns. Set for the whole flow, a tighter
# capacitance doubled the buffers of global routing and its congestion.
set_max_capacitance 0.285 [current_design]
set_max_transition 2.4 [current_design]

# timing repair on extracted wires
# The repair extracts as sign-off does (flow/setup.tcl, routed_parasitics). On release 1.0's routed
# database, over the 200 worst endpoints of each mode at each corner, its slack read at most 0.030 ns
# above sign-off's for setup and 0.045 ns above for hold at the fast corner, where it times the slow
# corner's heavier wires; elsewhere it read lower (runs/correlation.rst). The margins are those
# residuals with 0.02 ns in hand. Each round routes and extracts the touched nets again, every net
# priced exactly: the quick pricing of most nets left a buf_1 on a 206 fF net of the scalar register
# file's read, which sign-off read 0.085 ns short (run m9).
# The electrical margin is already in the limits above, so repair_design takes none of its own: with its
# default margin it buffered 1,266 nets in one round, the rerouted wires cost 3.8 ns of setup and every
# round was undone (run m5).
repair_routed_timing -setup_margin 0.05 -hold_margin 0.065 -extract_args [repair_parasitics_args] \
  -design_args [list -slew_margin 0 -cap_margin 0] -route_args [list -output_drc $build/12_eco_drc.rpt]

# antennas
# The detailed router repairs antennas against the kit's ratios with nothing in hand, and sign-off read one
# Metal3 net into a bank's address pin at 208 against 200. On global routes the repair leaves to the
# detailed router all that bridges can cure, so it runs here, on the routed wires, with 15% in hand.
repair_antennas sg13g2_antennanp -ratio_margin 15
detailed_route -output_drc $build/12_eco_drc.rpt -verbose 1
check_antennas

# repair again after the diodes
# The diodes and the nets rerouted round them load the wires that the repair had just sized: on the
# merged training netlist the sequencer's bist_mode_qq to the operand bus fell from +0.087 to -0.31 ns.
# The repair runs once more on the final wires; a round that breaks an antenna rule is undone.
repair_routed_timing -setup_margin 0.05 -hold_margin 0.065 -extract_args [repair_parasitics_args] \
  -design_args [list -slew_margin 0 -cap_margin 0] -route_args [list -output_drc $build/12_eco_drc.rpt]
check_antennas

# fill
# Only fill cells: the kit's decap cells break a Metal1 rule beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# timing on the final wires, each corner extracted as sign-off does
routed_parasitics
set report $build/12_eco.timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format summary >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format summary >> $report
report_design_area >> $report
set clock_report_stage 12_eco
source flow/clock_report.tcl

source flow/check_stage.tcl

finish_stage 12_eco
write_def $build/final.def
