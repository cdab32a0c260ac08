#!/bin/sh
# Builds the top-level testbench with Verilator and runs it once per test.
#   tests/bench/run.sh [TEST ...]
# Environment: CASES (default tests/cases), RTL (file list, default from the design's
# file list or rtl/), BUILD (default build/bench), MODELS (default build/models, the SRAM
# cores that can hold a stuck cell), SEED (random start of every register and memory
# instead of zeros). A run takes the plusargs of its entry in the design's bench list.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BUILD:-build/bench}
cases=${CASES:-tests/cases}
period_ns=6.944
threads=2
all_tests="virus paced qam16 rescue late_config opposite_sums reset bist skew_realign status reciprocal packets"
tests=${*:-$all_tests}

# kit models of the SRAM macros and the clock-gate cell, with SRAM cores that can hold a stuck cell
if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "PDK_ROOT does not point at the IHP SG13G2 kit"
  exit 1
fi
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=${MODELS:-build/models}
python3 tests/bench/fault_models.py "$models"
kit="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $models/sram_1p_core_faults.sv
     $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $models/sram_2p_core_faults.sv
     $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

# design sources, packages first
if [ -z "${RTL:-}" ]; then
  if [ -f design.json ]; then
    RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  else
    RTL="$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$')"
  fi
fi

# one file list for any simulator, from the repository root; the bench package goes first, since
# the SRAM models count into it
mkdir -p "$build"
for file in tb/bench_pkg.sv $kit $RTL $(grep -v '^tb/bench_pkg.sv$' tests/bench/bench.f); do
  echo "$file"
done > "$build/sahand_eq_tb.f"

verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -Itb \
  -j "$threads" --build-jobs "$threads" \
  --x-assign unique --x-initial unique \
  --top-module sahand_eq_tb -Mdir "$build/obj" -o sahand_eq_tb \
  -f "$build/sahand_eq_tb.f" > "$build/build.log" 2>&1 || {
    grep -E '^%Error' "$build/build.log" | head -20
    echo "bench build failed, see $build/build.log"
    exit 1
  }

failed=0
printf '%-15s %-6s %8s %s\n' test result seconds figures
for test in $tests; do
  log="$build/$test.log"
  start=$(date +%s.%N)
  start_state=""
  [ -z "${SEED:-}" ] || start_state="+verilator+rand+reset+2 +verilator+seed+$SEED"
  # a run takes the plusargs that the design's bench list gives it; packets runs as a paced run from a
  # case root of its own
  if [ "$test" = packets ]; then
    arguments="+test=paced"
    run_cases=$cases/train/packets
  else
    arguments=$(python3 -c 'import json, os, sys
runs = json.load(open("design.json"))["bench"]["plusargs"] if os.path.exists("design.json") else []
print(next((run for run in runs if run.split()[0] == "+test=" + sys.argv[1]), "+test=" + sys.argv[1]))' "$test")
    run_cases=$cases
  fi
  "$build/obj/sahand_eq_tb" $arguments +cases="$run_cases" $start_state +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # the verdict is the last bench line before the simulator's own report
  verdict=$(grep -E '^(BENCH PASS|BENCH FAIL)' "$log" | tail -1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    printf '%-15s %-6s %8.2f %s\n' "$test" pass "$seconds" "$figures"
  else
    printf '%-15s %-6s %8.2f %s\n' "$test" FAIL "$seconds" "${verdict:-no verdict, see $log}"
    failed=$((failed + 1))
  fi
done

[ "$failed" -eq 0 ] || { echo "$failed runs failed"; exit 1; }
