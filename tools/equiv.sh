#!/bin/sh
# eqcheck of a layout stage against the RTL, in the real folder below the build link, since eqcheck refuses
# paths through a link and inputs in its working folder.
set -e
stage=$1
shift
lib_dir=$PDK_ROOT/ihp-sg13g2/libs.ref
work=$(realpath "$FLOW_DIR")/equiv
rm -rf "$work"
mkdir -p "$work/ref" "$work/net"

gatesyn ref --top sahand_eq --threads 8 \
  --lib "$lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  --blackbox RM_IHPSG13_2P_256x32_c2_bm_bist --blackbox RM_IHPSG13_1P_256x48_c2_bm_bist \
  --remove-port scan_out -o "$work/ref/ref.v" --findings "$work/ref/findings.txt" \
  "$lib_dir/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$lib_dir/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$@" > "$work/ref.log" 2>&1

EQUIV_STAGE=$stage EQUIV_NETLIST=$work/net/net.v \
  laypnr -threads 8 -no_splash -exit flow/equiv_netlist.tcl > "$work/net.log" 2>&1
tools/check_log.sh "$work/net.log"
cp -r "$FLOW_DIR/stages" "$work/stages"

# The macros are taken from their Liberty views on both sides rather than from the reference's box file,
# so that synthesis's intermediate netlists, which name the macros, can be read as hints; without them
# the proof of the vector slots' address arithmetic ran out of time.
# control_rule is off because the test_mode mux in front of the flops' reset pins is read as a clear that
# may pulse; glitches on clocks and resets are therefore not checked here.
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v']
  - ['net/net.v']
verilog_design1_top: 'sahand_eq'
verilog_design2_top: 'sahand_eq'
liberty_files: ['$lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$lib_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib', '$lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
control_rule: off
hints: ['stages']
threads: 8
budget_wall_s: 1200
report_json: 'report.json'
JOB

cd "$work"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
tail -1 equiv.log
exit $status
