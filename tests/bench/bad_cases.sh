#!/bin/sh
# Runs the testbench on damaged copies of three cases. Every run must fail and report the reason given.
#   tests/bench/bad_cases.sh    (after tests/bench/run.sh has built the bench)
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BUILD:-build/bench}
bench=$build/obj/sahand_eq_tb
bad=$build/bad
cases=${CASES:-tests/cases}
[ -x "$bench" ] || { echo "no bench at $bench: run tests/bench/run.sh first"; exit 1; }
rm -rf "$bad"

# copy a case under a new name: copy DAMAGE TEST
copy() {
  mkdir -p "$bad/$1"
  cp -r "$cases/$2" "$bad/$1/$2"
  folder="$bad/$1/$2"
}

# invert bit 0 of line N of a hex file: flip FILE N
flip() {
  awk -v n="$2" 'NR == n {
      digits = "0123456789abcdef"; last = tolower(substr($0, length($0)))
      i = index(digits, last) - 1; i = i - i % 2 + (1 - i % 2)
      $0 = substr($0, 1, length($0) - 1) substr(digits, i + 1, 1) } { print }' "$1" > "$1.new"
  mv "$1.new" "$1"
}

# set line N of counts.hex to a hex value: set_count FILE N VALUE
set_count() {
  awk -v n="$2" -v v="$3" 'NR == n { $0 = v } { print }' "$1" > "$1.new"
  mv "$1.new" "$1"
}

count_of() {
  printf '%x' $(( 0x$(sed -n "$2p" "$1") + $3 ))
}

copy symbol_value paced
flip "$folder/expect_symbols.hex" 3

copy status_value status
flip "$folder/expect_status.hex" 1

copy lost_symbol paced
echo 0000000000000000 >> "$folder/expect_symbols.hex"
set_count "$folder/counts.hex" 5 "$(count_of "$folder/counts.hex" 5 1)"

copy extra_symbol paced
sed -i '$d' "$folder/expect_symbols.hex"
set_count "$folder/counts.hex" 5 "$(count_of "$folder/counts.hex" 5 -1)"

copy extra_status status
sed -i '$d' "$folder/expect_status.hex"
set_count "$folder/counts.hex" 6 "$(count_of "$folder/counts.hex" 6 -1)"

copy beat_count paced
set_count "$folder/counts.hex" 2 "$(count_of "$folder/counts.hex" 2 1)"

copy missing_file paced
rm "$folder/br2.hex"

copy garbled_line paced
awk 'NR == 3 { $0 = "g" substr($0, 2) } { print }' "$folder/br1.hex" > "$folder/br1.new"
mv "$folder/br1.new" "$folder/br1.hex"

# the power workload with samples at half scale on branch 1, with a schedule one cycle longer than
# the design's symbol, and without its schedule file
copy_virus() {
  copy "$1" virus
  cp "$cases/schedule.hex" "$bad/$1/schedule.hex"
}

copy_virus virus_scale
python3 - "$folder/br1.hex" <<'HALVE'
import sys
path = sys.argv[1]
lines = []
for line in open(path):
    beat = int(line, 16)
    halves = [(beat >> shift) & 0xFFFF for shift in (0, 16)]
    halves = [((value - 65536 if value >= 32768 else value) >> 1) & 0xFFFF for value in halves]
    lines.append("%09x\n" % ((beat & ~0xFFFFFFFF) | (halves[1] << 16) | halves[0]))
open(path, "w").write("".join(lines))
HALVE

# a status request of the case's own at the end, where the bench's first one should be answered
copy_virus virus_extra_request
echo d30000010 >> "$folder/br0.hex"
set_count "$folder/counts.hex" 1 "$(count_of "$folder/counts.hex" 1 1)"

# one expected symbol short, so the design decides one more than the case holds
copy_virus virus_short
sed -i '$d' "$folder/expect_symbols.hex"
set_count "$folder/counts.hex" 5 "$(count_of "$folder/counts.hex" 5 -1)"

# the rescue case, whose rescues fire, and the opposite_sums case, which adapts nothing, offered as the
# power workload
mkdir -p "$bad/rescued_virus" "$bad/frozen_virus"
cp -r "$cases/rescue" "$bad/rescued_virus/virus"
cp -r "$cases/opposite_sums" "$bad/frozen_virus/virus"
cp "$cases/schedule.hex" "$bad/rescued_virus/schedule.hex"
cp "$cases/schedule.hex" "$bad/frozen_virus/schedule.hex"

copy_virus virus_schedule
set_count "$bad/virus_schedule/schedule.hex" 1 "$(printf '%08x' $(( 0x$(sed -n 1p "$bad/virus_schedule/schedule.hex") + 1 )))"

copy virus_no_schedule virus

# one enable more for state bank 3 in a symbol of role 1
copy_virus virus_enables
set_count "$bad/virus_enables/schedule.hex" 13 "$(printf '%08x' $(( 0x$(sed -n 13p "$bad/virus_enables/schedule.hex") + 1 )))"

# a memory BIST pass whose key names no SRAM, so that no stuck cell is armed in it
copy unknown_sram bist

failed=0
check() {
  damage=$1 test=$2 reason=$3
  log="$bad/$damage.log"
  "$bench" +test="$test" +cases="$bad/$damage" ${4:-} +period_ns=6.944 > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)|^%Error: .*readmem' "$log" | head -1)
  caught=$(grep -E "^(ERROR|%Error).*($reason)" "$log" | head -1)
  if [ -n "$caught" ] && [ "$verdict" != "BENCH PASS" ]; then
    printf '%-14s caught: %s\n' "$damage" "$caught"
  else
    printf '%-14s MISSED: %s\n' "$damage" "${verdict:-no verdict}"
    failed=$((failed + 1))
  fi
}

check symbol_value paced 'symbol beat 2 is'
check status_value status 'status beat 0 is'
check lost_symbol paced 'symbol beats arrived'
check extra_symbol paced 'beyond the'
check extra_status status 'beyond the|status requests'
check beat_count paced 'holds'
check missing_file paced 'is missing'
check garbled_line paced 'holds|readmem'
check virus_scale virus 'branch 1 is not at full scale'
check virus_extra_request virus 'does not answer the bench'
check virus_short virus 'SYMBOLS reads 40 after the power workload, expected 39'
check virus_short virus 'came after 40 of 39 symbol beats'
check rescued_virus virus 'rescue enabled'
check rescued_virus virus 'RESCUES reads'
check rescued_virus virus 'carry the rescue flag'
check rescued_virus virus 'branch 0 is not at full scale'
check frozen_virus virus 'adaptation disabled'
check frozen_virus virus 'cycles apart, the schedule gives'
check virus_schedule virus 'cycles apart, the schedule gives'
check virus_no_schedule virus 'schedule.hex is missing'
check virus_enables virus 'state bank 3 took 896 enables between symbol beats 4 and 6, the schedule gives 897'
check unknown_sram bist 'did not report the stuck cell' +bist_faults=bank0,bank9

[ "$failed" -eq 0 ] || { echo "$failed damaged cases passed"; exit 1; }
