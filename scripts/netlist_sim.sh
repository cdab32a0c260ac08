#!/bin/sh
# Simulations of a layout's netlist, run from the repository root.
#   scripts/netlist_sim.sh scan|reset|mbist|activity NETLIST
# BUILD sets the work folder (default build/netlist) and SIM_SECONDS the time-out of each run.
set -eu
check=${1:-}
netlist=${2:-}
build=${BUILD:-build/netlist}/$check
seconds=${SIM_SECONDS:-900}

fail() {
  echo "$check: FAIL $*"
  exit 1
}

case $check in
  scan|reset|mbist|activity) ;;
  *) echo "usage: scripts/netlist_sim.sh scan|reset|mbist|activity NETLIST"; exit 1 ;;
esac
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -d "${PDK_ROOT:-}/ihp-sg13g2" ] || fail "PDK_ROOT does not point at the IHP SG13G2 kit"
rm -rf "$build"
mkdir -p "$build"

# kit models and the netlist
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
single_port=$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
two_port=$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
file_list() {
  printf '%s\n' "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$single_port" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$two_port" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$netlist" "$@"
}

# A run passes on a clean exit with the testbench's own pass line and no fail line.
run() {
  name=$1
  word=$2
  tops=$3
  shift 3
  status=0
  tools/simulate.sh "$build/$name.log" "$tops" "$seconds" "$build/$name.f" "$@" || status=$?
  grep -E "^(chain|edge|stuck-at|$word) " "$build/$name.log" | head -30 || true
  if [ $status -ne 0 ]; then
    echo "$check: run $name ended with status $status, see $build/$name.log"
    return 1
  fi
  if ! grep -q "^$word PASS" "$build/$name.log" || grep -q "^$word FAIL" "$build/$name.log"; then
    echo "$check: run $name did not pass, see $build/$name.log"
    return 1
  fi
}

case $check in
  scan)
    # chain lengths as the stitching step recorded them
    stitch_log=${STITCH_LOG:-$(dirname "$netlist")/7_scan_stitch.log}
    [ -f "$stitch_log" ] || fail "no stitching log $stitch_log"
    lengths=$(sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/+length\1=\2/p' "$stitch_log")
    [ "$(echo "$lengths" | grep -c length)" -eq 8 ] || fail "$stitch_log does not record eight chains"
    file_list tests/netlist/scan_shift_tb.sv > "$build/scan.f"
    run scan SCAN scan_shift_tb $lengths || fail "scan shift"
    ;;

  reset)
    file_list tests/netlist/reset_tb.sv > "$build/reset.f"
    run reset RESET reset_tb || fail "four-state reset"
    ;;

  mbist)
    # edge of memory BIST after which mbist_done rises
    done_edge=4614
    file_list tests/netlist/mbist_tb.sv > "$build/good.f"
    run good MBIST mbist_tb +done_edge=$done_edge || fail "memory BIST with the kit's models"

    # Bit 30 of word 77 of state bank 5 is stuck at 1 in a copy of the kit's single-port model. The copy
    # must take the change exactly once, and the fault must reach exactly one macro.
    fault_model=$build/single_port_stuck.sv
    python3 tests/netlist/stuck_at.py "$single_port" "$fault_model" || fail "the single-port model could not be patched"
    single_port=$fault_model
    file_list tests/netlist/mbist_tb.sv > "$build/fault.f"
    run fault MBIST mbist_tb +done_edge=$done_edge +expect_fail \
      "+stuck_macro=mbist_tb.dut.u_eq_core.g_bank[5].u_bank.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist" \
      +stuck_word=77 +stuck_bit=30 +stuck_value=1 || fail "memory BIST with a stuck-at bit"
    [ "$(grep -c '^stuck-at fault in ' "$build/fault.log")" -eq 1 ] || fail "the stuck-at fault did not reach exactly one macro"
    ;;

  activity)
    # Power-virus run of the testbench on the netlist, or the paced run with WORKLOAD=paced. The dump
    # covers two symbols in the steady state, from the 20th symbol beat to the 22nd (of 40 in the virus
    # run, 30 in the paced one). It is cut at its end marker, because the simulator stamps the end of the
    # run after it and the power would be averaged over that time too.
    workload=${WORKLOAD:-virus}
    case $workload in
      virus|paced) ;;
      *) fail "no workload $workload" ;;
    esac
    # the testbench's own SRAM core copies, which count the bank enables into its package
    python3 tests/bench/fault_models.py "$build/models" || fail "the SRAM core copies could not be written"
    single_port=$build/models/sram_1p_core_faults.sv
    two_port=$build/models/sram_2p_core_faults.sv
    # BENCH_DIR names another copy of the testbench, such as the ECO's patched one
    bench_dir=${BENCH_DIR:-tb}
    bench_files=$(grep -v '^tb/bench_pkg.sv$' tests/bench/bench.f | sed "s|^tb/|$bench_dir/|")
    { echo "$bench_dir/bench_pkg.sv"; file_list $bench_files tests/netlist/activity_window.sv; } > "$build/activity.f"
    run activity BENCH "sahand_eq_tb activity_window" +test=$workload +cases=tests/cases +period_ns=6.944 \
      +dump_file="$build/$workload.vcd" +dump_from_beat=20 +dump_beats=2 || fail "$workload run"
    grep '^activity dumped' "$build/activity.log" || fail "the activity window did not close"
    end=$(grep -b -m1 '^\$dumpoff' "$build/$workload.vcd" | cut -d: -f1)
    [ -n "$end" ] || fail "the activity dump has no end marker"
    truncate -s "$end" "$build/$workload.vcd"
    ;;

esac
echo "$check: PASS"
