#!/bin/sh
# Runs the testbench on damaged copies of two cases. Every run must fail and report the reason given.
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

failed=0
check() {
  damage=$1 test=$2 reason=$3
  log="$bad/$damage.log"
  "$bench" +test="$test" +cases="$bad/$damage" +period_ns=6.944 > "$log" 2>&1 || true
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

[ "$failed" -eq 0 ] || { echo "$failed damaged cases passed"; exit 1; }
