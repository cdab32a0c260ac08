#!/bin/sh
# Latency of on-time symbol 10 behind N state writes or register writes ahead of it, in one packet and
# in packets of ten and five, for the action costs of the specification (Latency). Uses the testbench
# that tests/bench/run.sh builds in BUILD (default build/bench).
set -eu
cd "$(dirname "$0")/../.."

build=${BUILD:-build/bench}
test -x "$build/obj/sahand_eq_tb" || { echo "no testbench in $build: run tests/bench/run.sh first"; exit 1; }
states="110 112 114 116 118 120 122 123 124 125 126 128 130"
registers="300 310 320 330 340"

specs=""
for n in $states; do specs="$specs state:$n:$n state:$n:10 state:$n:5"; done
for n in $registers; do specs="$specs register:$n:$n register:$n:10"; done
python3 tests/cases/gen_packet_cost.py $specs > /dev/null

# latency of one case; a run that prints none is listed at the end and fails the script
latency() {
  log=build/packet_cost/$1.log
  "$build/obj/sahand_eq_tb" +test=paced +cases=build/packet_cost/$1 +period_ns=6.944 > "$log" 2>&1 || true
  sed -n 's/^FIGURE latency_cycles //p' "$log"
}

for n in $states; do
  echo "state writes $n: one packet $(latency state_${n}_$n), tens $(latency state_${n}_10), fives $(latency state_${n}_5)"
done
for n in $registers; do
  echo "register writes $n: one packet $(latency register_${n}_$n), tens $(latency register_${n}_10)"
done

missing=$(grep -L '^FIGURE latency_cycles' build/packet_cost/*.log || true)
if [ -n "$missing" ]; then
  echo "no latency in: $missing"
  exit 1
fi
