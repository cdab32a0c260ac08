include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := build/flow
PYTHON_EXE ?= python3

TOP := sahand_eq
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_COMMON := flow/setup.tcl sdc/flow.sdc sdc/layout.sdc tools/layout_settings.tcl
MODES := func shift capture mbist
SIGNOFF := signoff run signoff/$(TOP).toml -j 8 -D flow_dir=$(FLOW_DIR)
HANDOFF_DIR := build/handoff

.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts global-route route eco gds equiv check-floorplan mode-timing bist-reads picture routed-picture \
  signoff signoff-early signoff-quick unit handoff model-check ci clean correlate cell-power paced-power scan-sim reset-sim mbist-sim utilization ir-report ir-analysis \
  ir-table own-checks own-checks-faults

# stage stamps
# A stage's output depends on its stamp, which holds the content hashes of the stage's inputs: sources,
# scripts, constraints and the previous stage's output and stamp. The stamp is rewritten only when a hash
# changes, so new file dates (a fresh clone, a restored cache) redo nothing. It is hashed while make
# expands the recipe, on a line marked +, so that make -n hashes too and lists only the stages that would run.
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))
stamp = +$(shell flow/stamp.sh $(if $(dry_run),-n) $@ $(filter-out FORCE,$^) || echo exit 1)

FORCE:

# synthesis
synth: $(FLOW_DIR)/synth.v

$(FLOW_DIR)/synth.stamp: $(RTL) design.json sdc/flow.sdc tools/synth.tcl FORCE
	$(stamp)

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp
	mkdir -p $(FLOW_DIR)
	$(call synthesize,$(TOP),$(FLOW_DIR),$(RTL))

# floorplan, macros, pins, scan swap and power grid
floorplan: $(FLOW_DIR)/5_pdn.odb

$(FLOW_DIR)/1_floorplan.stamp: $(FLOW_DIR)/synth.v $(FLOW_DIR)/synth.stamp flow/floorplan.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.stamp
	$(call layout,flow/floorplan.tcl,$(FLOW_DIR)/1_floorplan.log)

$(FLOW_DIR)/2_macros.stamp: $(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/1_floorplan.stamp flow/macros.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/2_macros.odb: $(FLOW_DIR)/2_macros.stamp
	$(call layout,flow/macros.tcl,$(FLOW_DIR)/2_macros.log)

$(FLOW_DIR)/3_pins.stamp: $(FLOW_DIR)/2_macros.odb $(FLOW_DIR)/2_macros.stamp flow/pins.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/3_pins.odb: $(FLOW_DIR)/3_pins.stamp
	$(call layout,flow/pins.tcl,$(FLOW_DIR)/3_pins.log)

$(FLOW_DIR)/4_scan_swap.stamp: $(FLOW_DIR)/3_pins.odb $(FLOW_DIR)/3_pins.stamp flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/4_scan_swap.odb: $(FLOW_DIR)/4_scan_swap.stamp
	$(call layout,flow/scan_swap.tcl,$(FLOW_DIR)/4_scan_swap.log)

$(FLOW_DIR)/5_pdn.stamp: $(FLOW_DIR)/4_scan_swap.odb $(FLOW_DIR)/4_scan_swap.stamp flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/5_pdn.odb: $(FLOW_DIR)/5_pdn.stamp
	$(call layout,flow/pdn.tcl,$(FLOW_DIR)/5_pdn.log)

# global placement, scan stitching and detailed placement
place: $(FLOW_DIR)/8_detail_place.odb

$(FLOW_DIR)/6_global_place.stamp: $(FLOW_DIR)/5_pdn.odb $(FLOW_DIR)/5_pdn.stamp flow/global_place.tcl flow/check_stage.tcl \
    $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/6_global_place.odb: $(FLOW_DIR)/6_global_place.stamp
	$(call layout,flow/global_place.tcl,$(FLOW_DIR)/6_global_place.log)

$(FLOW_DIR)/7_scan_stitch.stamp: $(FLOW_DIR)/6_global_place.odb $(FLOW_DIR)/6_global_place.stamp flow/scan_stitch.tcl \
    $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/7_scan_stitch.odb: $(FLOW_DIR)/7_scan_stitch.stamp
	$(call layout,flow/scan_stitch.tcl,$(FLOW_DIR)/7_scan_stitch.log)

$(FLOW_DIR)/8_detail_place.stamp: $(FLOW_DIR)/7_scan_stitch.odb $(FLOW_DIR)/7_scan_stitch.stamp flow/detail_place.tcl flow/scan_enable.tcl \
    flow/check_stage.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/8_detail_place.odb: $(FLOW_DIR)/8_detail_place.stamp
	$(call layout,flow/detail_place.tcl,$(FLOW_DIR)/8_detail_place.log)

# clock tree with setup and hold repair
cts: $(FLOW_DIR)/9_clock_tree.odb

$(FLOW_DIR)/9_clock_tree.stamp: $(FLOW_DIR)/8_detail_place.odb $(FLOW_DIR)/8_detail_place.stamp flow/clock_tree.tcl \
    flow/macro_clock.tcl flow/clock_report.tcl \
    flow/check_stage.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/9_clock_tree.odb: $(FLOW_DIR)/9_clock_tree.stamp
	$(call layout,flow/clock_tree.tcl,$(FLOW_DIR)/9_clock_tree.log)

# global routing with repair on its parasitics
global-route: $(FLOW_DIR)/10_global_route.odb

$(FLOW_DIR)/10_global_route.stamp: $(FLOW_DIR)/9_clock_tree.odb $(FLOW_DIR)/9_clock_tree.stamp flow/global_route.tcl \
    flow/check_stage.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/10_global_route.odb: $(FLOW_DIR)/10_global_route.stamp
	$(call layout,flow/global_route.tcl,$(FLOW_DIR)/10_global_route.log)

# detailed routing
route: $(FLOW_DIR)/11_detail_route.odb

$(FLOW_DIR)/11_detail_route.stamp: $(FLOW_DIR)/10_global_route.odb $(FLOW_DIR)/10_global_route.stamp \
    flow/detail_route.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/11_detail_route.odb: $(FLOW_DIR)/11_detail_route.stamp
	$(call layout,flow/detail_route.tcl,$(FLOW_DIR)/11_detail_route.log)

# timing repair on extracted wires, then fill
eco: $(FLOW_DIR)/final.def

$(FLOW_DIR)/12_eco.stamp: $(FLOW_DIR)/11_detail_route.odb $(FLOW_DIR)/11_detail_route.stamp flow/eco.tcl \
    flow/clock_report.tcl \
    flow/check_stage.tcl $(FLOW_COMMON) FORCE
	$(stamp)

$(FLOW_DIR)/final.def: $(FLOW_DIR)/12_eco.stamp
	$(call layout,flow/eco.tcl,$(FLOW_DIR)/12_eco.log)

# GDS of the routed design with the drawn cells and macros
gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/final.def $(FLOW_DIR)/12_eco.stamp flow/merge_gds.py FORCE
	$(stamp)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.stamp
	$(PYTHON_EXE) flow/merge_gds.py > $(FLOW_DIR)/merge_gds.log 2>&1

# checks of the placed design
equiv: $(FLOW_DIR)/8_detail_place.odb
	$(call equivalence,8_detail_place,$(RTL))

check-floorplan: $(FLOW_DIR)/8_detail_place.odb
	$(call layout,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan.log)

signoff-early: $(FLOW_DIR)/8_detail_place.odb
	$(SIGNOFF) --early $(FLOW_DIR)/8_detail_place.def

# SRAM cores that can hold a stuck cell, which the testbench's memory BIST run arms
BENCH_MODELS := build/models/sram_1p_core_faults.sv build/models/sram_2p_core_faults.sv
$(BENCH_MODELS) &: tests/bench/fault_models.py
	python3 tests/bench/fault_models.py build/models

signoff-quick: $(BENCH_MODELS)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants

# the project's own checks of a layout, each taking its netlist or DEF by path so that any stage or
# build can be checked: make own-checks NETLIST=build/flow/8_detail_place.v LAYOUT=build/flow/8_detail_place.def
# NETLIST_BUILD keeps the simulations of another netlist apart, STITCH_LOG gives its chains and BENCH_DIR the
# testbench copy of its power-virus run.
NETLIST ?= $(FLOW_DIR)/12_eco.v
LAYOUT ?= $(FLOW_DIR)/final.def
OWN_DIR := build/own
NETLIST_BUILD ?= $(if $(BUILD),$(BUILD),build/netlist)
STITCH_LOG ?= $(dir $(NETLIST))7_scan_stitch.log
BENCH_DIR ?= tb

scan-sim:
	BUILD=$(NETLIST_BUILD) STITCH_LOG=$(STITCH_LOG) scripts/netlist_sim.sh scan $(NETLIST)

reset-sim:
	BUILD=$(NETLIST_BUILD) scripts/netlist_sim.sh reset $(NETLIST)

mbist-sim:
	BUILD=$(NETLIST_BUILD) scripts/netlist_sim.sh mbist $(NETLIST)

utilization:
	mkdir -p $(OWN_DIR)
	status=0; \
	CHECK_LAYOUT=$(LAYOUT) $(call layout,scripts/check_utilization.tcl,$(OWN_DIR)/utilization.log) || status=1; \
	if grep -q '^utilization:' $(OWN_DIR)/utilization.log; then \
	  sed -n '/^utilization by class/,/^utilization:/p; /^FAULT/p' $(OWN_DIR)/utilization.log; \
	else \
	  tail -3 $(OWN_DIR)/utilization.log; \
	fi; \
	exit $$status

# static IR drop per rail at the power-virus workload, from the activity of NETLIST, which must be the
# netlist of LAYOUT; IR_DIR keeps the report, so that a run before and one after a change can be compared.
# The cells' power comes from sign-off's timer (cell-power), the drop from the router's grid analysis.
IR_DIR ?= $(OWN_DIR)/ir
IR_ACTIVITY ?= $(NETLIST_BUILD)/activity/virus.vcd
ACTIVITY_LOG ?= $(dir $(IR_ACTIVITY))activity.log
IR_POWER ?= $(IR_DIR)/cells.tsv

ir-report:
	BUILD=$(NETLIST_BUILD) BENCH_DIR=$(BENCH_DIR) scripts/netlist_sim.sh activity $(NETLIST)
	$(MAKE) --no-print-directory cell-power
	$(MAKE) --no-print-directory ir-analysis

# power of every cell of LAYOUT at the activity IR_ACTIVITY, and by unit
cell-power:
	mkdir -p $(IR_DIR)
	rm -f $(IR_POWER)
	cycles=$$(sed -n 's/^activity dumped .*, \([0-9]*\) cycles$$/\1/p' $(ACTIVITY_LOG)); \
	test -n "$$cycles" && \
	POWER_LAYOUT=$(LAYOUT) POWER_ACTIVITY=$(IR_ACTIVITY) POWER_OUT=$(IR_POWER) POWER_CYCLES=$$cycles \
	  $(call power_analysis,scripts/cell_power.tcl,$(IR_DIR)/cell_power.log)
	grep '^cell power:' $(IR_DIR)/cell_power.log
	python3 scripts/power_groups.py $(IR_POWER) | tee $(IR_DIR)/power_groups.txt

# the paced workload's power, from a paced run of the testbench on NETLIST
paced-power:
	WORKLOAD=paced BUILD=build/netlist/paced scripts/netlist_sim.sh activity $(NETLIST)
	$(MAKE) --no-print-directory cell-power IR_ACTIVITY=build/netlist/paced/activity/paced.vcd IR_DIR=$(OWN_DIR)/paced

ir-analysis:
	mkdir -p $(IR_DIR)
	rm -f $(IR_DIR)/ir_report.txt
	status=0; \
	IR_LAYOUT=$(LAYOUT) IR_POWER=$(IR_POWER) IR_DIR=$(IR_DIR) \
	  $(call layout,scripts/ir_report.tcl,$(IR_DIR)/ir_report.log) || status=1; \
	cat $(IR_DIR)/ir_report.txt 2> /dev/null || tail -3 $(IR_DIR)/ir_report.log; \
	exit $$status

# two IR reports side by side: make ir-table BEFORE=build/own/ir_placed AFTER=build/own/ir
ir-table:
	python3 scripts/ir_table.py $(BEFORE) $(AFTER)

# Every check runs even after one fails, as in ci.
OWN_CHECKS := scan-sim reset-sim mbist-sim utilization ir-report
own-checks:
	@passed=0; failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "own check failed: $$check"; fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# each own check on a broken copy of its input, where it must fail: the scan input of the last flop of
# chain 3, the data input of the reset register and the BIST data of state bank 2 cut in the netlist, the
# rows above 900 um taken out of the DEF, a later end time stamped on the activity dump of the last
# make ir-report, and state bank 0's VDD straps cut back from its east-most pin column (x 1,363.65 um) in
# the DEF, which leaves its VDD! and VDDARRAY! shapes there without a via to Metal5
FAULT_DIR := $(OWN_DIR)/faults

own-checks-faults:
	mkdir -p $(FAULT_DIR)
	python3 tests/netlist/break_netlist.py $(NETLIST) $(FAULT_DIR)/scan.v \
	  "$$(sed -n 's/^chain 3: .* last //p' $(STITCH_LOG))" SCD 0
	! STITCH_LOG=$(STITCH_LOG) BUILD=$(FAULT_DIR) scripts/netlist_sim.sh scan $(FAULT_DIR)/scan.v
	python3 tests/netlist/break_netlist.py $(NETLIST) $(FAULT_DIR)/reset.v 'u_reset_ctrl.rst_n_q$$_DFF_P_' D 1
	! BUILD=$(FAULT_DIR) scripts/netlist_sim.sh reset $(FAULT_DIR)/reset.v
	python3 tests/netlist/break_netlist.py $(NETLIST) $(FAULT_DIR)/mbist.v 'u_eq_core.g_bank[2].u_bank.u_sram.u_macro' A_BIST_DIN 0
	! BUILD=$(FAULT_DIR) scripts/netlist_sim.sh mbist $(FAULT_DIR)/mbist.v
	python3 tests/netlist/cut_rows.py $(LAYOUT) $(FAULT_DIR)/rows.def 900
	! $(MAKE) --no-print-directory utilization LAYOUT=$(FAULT_DIR)/rows.def OWN_DIR=$(FAULT_DIR)
	test -s $(IR_ACTIVITY)
	{ cat $(IR_ACTIVITY); echo '#999999999999'; } > $(FAULT_DIR)/virus.vcd
	! $(MAKE) --no-print-directory cell-power IR_ACTIVITY=$(FAULT_DIR)/virus.vcd ACTIVITY_LOG=$(ACTIVITY_LOG) \
	  IR_DIR=$(FAULT_DIR)/ir
	rm $(FAULT_DIR)/virus.vcd
	python3 tests/netlist/cut_straps.py $(LAYOUT) $(FAULT_DIR)/straps.def VDD 1362 1372 616 735
	! $(MAKE) --no-print-directory ir-analysis LAYOUT=$(FAULT_DIR)/straps.def IR_POWER=$(IR_POWER) IR_DIR=$(FAULT_DIR)/ir_straps
	grep '^FAULT macro supply pin off the grid, u_eq_core.g_bank\[0\].*/VDDARRAY!' $(FAULT_DIR)/ir_straps/ir_report.txt
	rm $(FAULT_DIR)/straps.def

# whole sign-off of the routed design and its GDS, then the project's own checks on the final netlist and
# layout and the floorplan and scan check on the routed database; each runs even when one before fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff: $(FLOW_DIR)/final.gds $(BENCH_MODELS)
	status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	CHECK_STAGE=12_eco $(call layout,scripts/check_floorplan.tcl,$(FLOW_DIR)/check_floorplan_routed.log) || status=1; \
	exit $$status

# hand-off views, from the signed-off routed database: the merged GDS; SPEF at each
# corner from the extraction that sign-off makes; the abstract LEF and the routed netlist without fill; Liberty
# in functional mode at the slow and fast corners, each corner in a session of its own; each mode's SDC as the
# timer read it and its timing at every corner; the IR report per rail; the scan shift and memory BIST
# simulations of the handed-off netlist; and a manifest held to the sign-off run
HANDOFF_CORNERS := slow typ fast
HANDOFF_FLOW := $(FLOW_DIR)
HANDOFF_STAGE := 12_eco
SIGNOFF_REPORT ?= build/signoff/$(TOP)/report.json
SIGNOFF_RUN ?= signing16

handoff: $(HANDOFF_FLOW)/final.gds
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/ir
	cp $(HANDOFF_FLOW)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	FLOW_DIR=$(HANDOFF_FLOW) HANDOFF_DIR=$(HANDOFF_DIR) $(call extraction,flow/handoff_spef.tcl,$(HANDOFF_DIR)/work/spef.log)
	for corner in slow fast; do \
	  FLOW_DIR=$(HANDOFF_FLOW) HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(call layout,flow/handoff.tcl,$(HANDOFF_DIR)/work/$$corner.log) || exit 1; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(MODES); do \
	    FLOW_DIR=$(HANDOFF_FLOW) HANDOFF_STAGE=$(HANDOFF_STAGE) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode \
	      HANDOFF_DIR=$(HANDOFF_DIR) $(call layout,flow/handoff.tcl,$(HANDOFF_DIR)/work/$$mode.$$corner.log) || exit 1; \
	  done; \
	done
	STITCH_LOG=$(FLOW_DIR)/7_scan_stitch.log BUILD=$(HANDOFF_DIR)/sim \
	  $(MAKE) --no-print-directory scan-sim NETLIST=$(HANDOFF_DIR)/$(TOP).v
	BUILD=$(HANDOFF_DIR)/sim $(MAKE) --no-print-directory mbist-sim NETLIST=$(HANDOFF_DIR)/$(TOP).v
	$(MAKE) --no-print-directory ir-report
	cp $(OWN_DIR)/ir/* $(HANDOFF_DIR)/ir/
	python3 scripts/handoff_manifest.py $(HANDOFF_DIR) $(SIGNOFF_REPORT) $(SIGNOFF_RUN) \
	  $(HANDOFF_FLOW)/final.def $(HANDOFF_FLOW)/final.gds $(FLOW_DIR)/synth.v

# the hand-off timing models against the block's flat timing: the worst slack of each port group in
# the functional mode at the slow and fast corners, in the block's own session and in a chip top that
# holds the model as one cell, both counted from the block's mean clock arrival; MODEL_LIBS names
# another folder of models
MODEL_DIR := build/model_check
MODEL_LIBS ?= $(HANDOFF_DIR)

model-check:
	test -s $(HANDOFF_DIR)/$(TOP).v
	mkdir -p $(MODEL_DIR)
	python3 scripts/model_top.py $(HANDOFF_DIR)/$(TOP).v $(MODEL_DIR)/model_top.v
	status=0; \
	for corner in slow fast; do \
	  FLOW_DIR=$(HANDOFF_FLOW) MODEL_STAGE=$(HANDOFF_STAGE) HANDOFF_DIR=$(HANDOFF_DIR) MODEL_CORNER=$$corner \
	    MODEL_REPORT=$(MODEL_DIR)/flat.$$corner.txt \
	    $(call layout,flow/model_check_block.tcl,$(MODEL_DIR)/flat.$$corner.log) || exit 1; \
	  MODEL_MEAN=$$(sed -n 's/^mean //p' $(MODEL_DIR)/flat.$$corner.txt) MODEL_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    MODEL_LIB=$(MODEL_LIBS)/$(TOP).$$corner.lib MODEL_TOP=$(MODEL_DIR)/model_top.v \
	    MODEL_REPORT=$(MODEL_DIR)/model.$$corner.txt \
	    $(call model_timing,flow/model_check_top.tcl,$(MODEL_DIR)/model.$$corner.log) || exit 1; \
	  python3 scripts/model_compare.py $$corner $(MODEL_DIR)/flat.$$corner.txt $(MODEL_DIR)/model.$$corner.txt \
	    > $(MODEL_DIR)/compare.$$corner.txt 2>&1 || status=1; \
	  cat $(MODEL_DIR)/compare.$$corner.txt; \
	done; \
	exit $$status

# the flow's timer against sign-off's on the same routed database, endpoint by endpoint: the repair
# stage's view (one extraction at the slow corner's wires) and the report's (each corner its own), in
# every mode, against the timing reports of the last sign-off run of this build
CORRELATE_DIR := build/correlate
SIGNOFF_TIMING ?= build/signoff/$(TOP)/timing

correlate: $(FLOW_DIR)/12_eco.odb
	test -d $(SIGNOFF_TIMING)
	status=0; \
	for view in repair corners; do \
	  for mode in $(MODES); do \
	    mkdir -p $(CORRELATE_DIR)/$$view; \
	    CORRELATE_VIEW=$$view CORRELATE_MODE=$$mode CORRELATE_DIR=$(CORRELATE_DIR)/$$view \
	      $(call layout,flow/correlate.tcl,$(CORRELATE_DIR)/$$view/$$mode.log) || status=1; \
	  done; \
	  python3 scripts/correlate.py $(CORRELATE_DIR)/$$view $(SIGNOFF_TIMING) | tee $(CORRELATE_DIR)/$$view.txt || status=1; \
	done; \
	exit $$status

# memory BIST reads of the routed database in the mbist mode: each port's functional and BIST clock
# arrival and its read paths' slack at both corners, in bist_reads.rpt
bist-reads: $(FLOW_DIR)/final.def
	$(call layout,flow/bist_reads.tcl,$(FLOW_DIR)/bist_reads.log)
	sed -n '1,/^$$/p' $(FLOW_DIR)/bist_reads.rpt

# placed and clock-tree timing in every sign-off mode, reports in timing/
mode-timing: $(FLOW_DIR)/8_detail_place.odb $(FLOW_DIR)/9_clock_tree.odb
	mkdir -p $(FLOW_DIR)/timing
	for stage in 8_detail_place 9_clock_tree; do \
	  for mode in $(MODES); do \
	    TIMING_STAGE=$$stage TIMING_MODE=$$mode $(call layout,flow/mode_timing.tcl,$(FLOW_DIR)/timing/$$stage.$$mode.log) || exit 1; \
	  done; \
	done

# placed picture, drawn large so that the cells show, then reduced
picture: $(FLOW_DIR)/8_detail_place.odb
	PICTURE_DEF=$(FLOW_DIR)/8_detail_place.def PICTURE_PNG=$(FLOW_DIR)/placed.png PICTURE_WIRES=0 \
	  QT_QPA_PLATFORM=offscreen $(picture_tool) flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1
	convert $(FLOW_DIR)/placed.png -resize 1200x -colors 32 runs/placed.png

# routed picture of the final layout, for the README
routed-picture: $(FLOW_DIR)/final.def
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/routed.png PICTURE_WIRES=1 \
	  QT_QPA_PLATFORM=offscreen $(picture_tool) flow/picture.tcl > $(FLOW_DIR)/routed_picture.log 2>&1
	convert $(FLOW_DIR)/routed.png -resize 1200x -colors 32 runs/routed.png

# unit tests of the arithmetic, engine and I/O units
unit:
	status=0; \
	for suite in arith engine io; do tests/unit/$$suite/run.sh || status=1; done; \
	exit $$status

# Every step runs even after one fails, so that one CI run reports them all.
CI_STEPS := signoff-quick unit place equiv signoff-early check-floorplan
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(FLOW_DIR)
