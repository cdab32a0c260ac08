#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit_arith}
tests=${*:-booth_multiplier mac_lane recip_unit slicer scalar_unit scalar_unit_one_lane}
seed=${SEED:-1}
passed=0
failed=0

cd "$root"
for test in $tests; do
  work=$build/$test
  mkdir -p "$work"

  # testbench, its parameters and the model vectors it replays
  unit=$test
  parameters=
  vectors=
  kit=
  case $test in
    mac_lane) vectors=tests/cases/arith/mac.hex ;;
    recip_unit) vectors=tests/cases/arith/recip.hex ;;
    scalar_unit_one_lane)
      unit=scalar_unit
      parameters=-GLANES=1
      ;;
  esac

  # the clock gates of the scalar unit and the lane need the kit's cell model
  if [ "$unit" = scalar_unit ] || [ "$unit" = mac_lane ]; then
    cells=${PDK_ROOT:?PDK_ROOT must point at the kit}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    kit="tests/unit/arith/kit_cells.vlt $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
  fi

  if [ -n "$vectors" ] && [ ! -s "$vectors" ]; then
    echo "FAIL $test: $vectors missing"
    failed=$((failed + 1))
    continue
  fi

  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY \
      --top-module "tb_$unit" $parameters -F "tests/unit/arith/$unit.f" $kit -Mdir "$work" -o tb \
      > "$work/build.log" 2>&1; then
    echo "FAIL $test: build, see $work/build.log"
    failed=$((failed + 1))
    continue
  fi

  "$work/tb" +seed="$seed" ${vectors:++vectors=$vectors} > "$work/run.log" 2>&1
  verdicts=$(grep -E '^(PASS|FAIL) ' "$work/run.log")
  echo "$verdicts"
  if [ -z "$verdicts" ] || grep -q '^FAIL ' <<< "$verdicts"; then
    failed=$((failed + 1))
  else
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
