#!/usr/bin/env bash
# Adaptation engine against the engine model, in Verilator.
# ENGINE_STAND_INS lists files that replace engine units of rtl/ (by module name).
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/engine
build=${BUILD_DIR:-$root/build/unit_engine}

passed=0
failed=0

run() {
  if python3 "$here/run_engine.py" --build "$build" "$@" > "$build/last.log" 2>&1; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -v -E '^[0-9]+ passed, [0-9]+ failed$' "$build/last.log"
}

# a run that must fail with the given message in its log
refuse() {
  local message=$1
  shift
  python3 "$here/run_engine.py" --build "$build" "$@" > "$build/last.log" 2>&1
  local status=$?
  local name
  name=$(sed -n 's/^\([a-z0-9_]*\): .*symbols.*/\1/p' "$build/last.log" | tail -1)
  if [ "$status" -ne 0 ] && grep -q "$message" "$build/$name/run.log"; then
    passed=$((passed + 1))
    echo "$name: refused as expected ($message)"
  else
    failed=$((failed + 1))
    echo "$name: the fault was not reported"
  fi
}

mkdir -p "$build"

# instruction queue against a first-in first-out reference, and the reference made to take a
# push while full, which the comparison must report
queue=$build/instr_queue
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 --build-jobs 2 \
    --top-module tb_instr_queue -Mdir "$queue" -o tb "$root/rtl/eq_pkg.sv" "$root/rtl/clock_gate.sv" \
    "$root/rtl/instr_queue.sv" "$here/tb_instr_queue.sv" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$build/instr_queue_build.log" 2>&1; then
  "$queue/tb" > "$build/instr_queue.log" 2>&1
  if grep -q '^PASS instr_queue' "$build/instr_queue.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep -E '^(PASS|FAIL) instr_queue' "$build/instr_queue.log" || echo "instr_queue: no verdict"
  "$queue/tb" +fault > "$build/instr_queue_fault.log" 2>&1
  if grep -q '^FAIL instr_queue' "$build/instr_queue_fault.log"; then
    passed=$((passed + 1))
    echo "instr_queue_fault: refused as expected (mismatches)"
  else
    failed=$((failed + 1))
    echo "instr_queue_fault: the fault was not reported"
  fi
else
  failed=$((failed + 2))
  echo "instr_queue: build failed, see $build/instr_queue_build.log"
fi

# hand program, adaptation every symbol
for seed in 1 2 3; do
  run --program hand --symbols 10 --seed "$seed"
done

# hand program with rescues in part of the symbols
for seed in 1 2 3; do
  run --program hand --symbols 10 --seed "$seed" --rescue --gamma 0x0a0000 0x100000
done

# hand program with idle gaps between symbols
run --program hand --symbols 6 --seed 7 --gap 300 --name hand_paced

# generated program
run --program generated --symbols 12 --seed 1
run --program generated --symbols 12 --seed 2 --rescue
run --program generated --symbols 8 --seed 3 --qam16 --gap 200 --name generated_qam16_paced
run --program generated --symbols 6 --seed 4 --no-adapt --name generated_no_adapt

# reset and memory BIST in the middle of FINAL, RLS and EARLY, then the run from the start
for kind in reset bist; do
  for delay in 10 300 700; do
    run --program generated --symbols 5 --seed 7 --rescue --interrupt "$kind" --interrupt-at 2 "$delay" \
      --name "generated_${kind}_${delay}"
  done
done

# registers, state writes and status beats between symbols
run --program generated --symbols 10 --seed 5 --rescue --status --name generated_status

# the program checks of the RTL fire on a faulty program
refuse "accessed by" --program hand --symbols 2 --seed 1 --fault bank --name fault_bank
refuse "dispatched before the previous one ended" --program hand --symbols 2 --seed 1 --fault overlap \
  --name fault_overlap

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
