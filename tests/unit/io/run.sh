#!/usr/bin/env bash
# ENGINE_FILES, when set, replaces the engine's sources in the top-level test.
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_io}
rtl=$root/rtl
here=$root/tests/unit/io

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$PDK_ROOT/ihp-sg13g2" ]; then
  echo "PDK_ROOT does not point at the IHP SG13G2 kit"
  echo "0 passed, 1 failed"
  exit 1
fi

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit_sram="$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
kit_cells="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

io_units="$rtl/reset_ctrl.sv $rtl/clock_gate.sv $rtl/sram_1p_256x48.sv $rtl/sram_2p_256x32.sv $rtl/align_buffer.sv $rtl/branch_ingress.sv $rtl/align_reader.sv $rtl/action_queue.sv $rtl/config_parser.sv $rtl/out_formatter.sv $rtl/mbist_ctrl.sv"

# the engine is every other source, packages first
if [ -n "${ENGINE_FILES:-}" ]; then
  engine=$ENGINE_FILES
else
  packages=""
  modules=""
  for file in "$rtl"/*.sv; do
    case " $io_units $rtl/sahand_eq.sv " in
      *" $file "*) continue ;;
    esac
    if grep -q "^package" "$file"; then
      packages="$packages $file"
    else
      modules="$modules $file"
    fi
  done
  engine="$packages $modules"
fi

mkdir -p "$build"
passed=0
failed=0

# build NAME TOP FILES...
build_test() {
  local name=$1 top=$2
  shift 2
  rm -rf "$build/$name"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
       --x-assign unique --x-initial unique \
       -Mdir "$build/$name" --top-module "$top" "$@" > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: does not build, see $build/$name.build.log"
    return 1
  fi
}

# run NAME PLUSARGS...
run_test() {
  local name=$1 label=$2
  shift 2
  local log="$build/$label.log"
  if timeout 600 "$build/$name/V$name" +verilator+rand+reset+2 +verilator+seed+7 "$@" > "$log" 2>&1 \
     && grep -q "^TEST PASS" "$log" && ! grep -q -E "%Error|TEST FAIL" "$log"; then
    echo "pass $label"
    passed=$((passed + 1))
  else
    echo "FAIL $label, see $log"
    failed=$((failed + 1))
  fi
}

# run_failing NAME LABEL MESSAGE PLUSARGS...: the check must fire on a bad input
run_failing() {
  local name=$1 label=$2 message=$3
  shift 3
  local log="$build/$label.log"
  timeout 600 "$build/$name/V$name" +verilator+rand+reset+2 +verilator+seed+7 "$@" > "$log" 2>&1
  if grep -q -- "$message" "$log" && ! grep -q "^TEST PASS" "$log"; then
    echo "pass $label (check fired)"
    passed=$((passed + 1))
  else
    echo "FAIL $label: check did not fire, see $log"
    failed=$((failed + 1))
  fi
}

unit() {
  local name=$1
  shift
  if build_test "$name" "$name" "$@"; then
    return 0
  fi
  failed=$((failed + 1))
  return 1
}

if unit tb_reset_ctrl "$here/tb_reset_ctrl.sv" $rtl/reset_ctrl.sv; then
  run_test tb_reset_ctrl tb_reset_ctrl
fi

if unit tb_clock_gate "$here/tb_clock_gate.sv" $rtl/clock_gate.sv $kit_cells; then
  run_test tb_clock_gate tb_clock_gate
fi

if unit tb_sram "$here/tb_sram.sv" $rtl/sram_1p_256x48.sv $rtl/sram_2p_256x32.sv $kit_sram; then
  run_test tb_sram tb_sram
fi

if unit tb_branch_ingress "$here/tb_branch_ingress.sv" $rtl/branch_ingress.sv $rtl/align_buffer.sv $rtl/sram_2p_256x32.sv $rtl/clock_gate.sv $kit_sram $kit_cells; then
  run_test tb_branch_ingress tb_branch_ingress
fi

if unit tb_action_queue "$here/tb_action_queue.sv" $rtl/action_queue.sv $rtl/clock_gate.sv $kit_cells; then
  run_test tb_action_queue tb_action_queue
  run_failing tb_action_queue tb_action_queue_corrupt "head mismatch" +corrupt
fi

if unit tb_config_parser "$here/tb_config_parser.sv" $rtl/config_parser.sv $rtl/action_queue.sv $rtl/clock_gate.sv $kit_cells; then
  run_test tb_config_parser tb_config_parser
  run_failing tb_config_parser tb_config_parser_overflow "push into a full queue" +overflow
fi

if unit tb_out_formatter "$here/tb_out_formatter.sv" $rtl/out_formatter.sv $rtl/clock_gate.sv $kit_cells; then
  run_test tb_out_formatter tb_out_formatter
  run_failing tb_out_formatter tb_out_formatter_overflow "more than one beat waiting" +overflow
fi

if unit tb_mbist_ctrl "$here/tb_mbist_ctrl.sv" $rtl/mbist_ctrl.sv $rtl/state_bank.sv $rtl/sram_1p_256x48.sv $rtl/sram_2p_256x32.sv $rtl/align_buffer.sv $rtl/clock_gate.sv $kit_sram $kit_cells; then
  run_test tb_mbist_ctrl tb_mbist_ctrl
  run_test tb_mbist_ctrl tb_mbist_ctrl_fault_bank +fault_bank
  run_test tb_mbist_ctrl tb_mbist_ctrl_fault_buffer +fault_buffer
  run_test tb_mbist_ctrl tb_mbist_ctrl_fault_last_bank +fault_last_bank
  run_test tb_mbist_ctrl tb_mbist_ctrl_fault_last_buffer +fault_last_buffer
fi

if unit tb_sahand_eq_io "$here/tb_sahand_eq_io.sv" $io_units $rtl/sahand_eq.sv $engine $kit_sram $kit_cells; then
  for test in basic long_packet backpressure realign realign_queue bist bist_stop bist_training reset paced; do
    run_test tb_sahand_eq_io "tb_sahand_eq_io_$test" "+test=$test"
  done
  run_failing tb_sahand_eq_io tb_sahand_eq_io_corrupt "misaligned on branch 2" +test=basic +corrupt
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
