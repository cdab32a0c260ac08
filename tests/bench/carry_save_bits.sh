#!/bin/sh
# Proves that forcing bit BIT (default 2) of the first row into the last stage of the scalar unit's
# imaginary carry-save tree changes no rounded scalar product. The proof must fail for BIT=14.
#   tests/bench/carry_save_bits.sh [BIT]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

bit=${1:-2}
work=${BUILD:-build/bench}/carry_save_bits
rm -rf "$work"
mkdir -p "$work"

# copy of the tree with the bit forced in the first adder of the last level
sed -e 's/^module carry_save_tree /module carry_save_tree_forced /' \
    -e "s/assign x = g_level\[l - 1\]\.row\[3 \* g\];/assign x = g_level[l - 1].row[3 * g] | ((l == LEVELS \&\& g == 0) ? WIDTH'(48'd1 << $bit) : WIDTH'(0));/" \
    rtl/carry_save_tree.sv > "$work/carry_save_tree_forced.sv"
grep -q "48'd1 << $bit" "$work/carry_save_tree_forced.sv" || { echo "the forced bit was not placed"; exit 1; }

cat > "$work/carry_save_bits.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_slang booth_rows.sv carry_save_tree.sv carry_save_tree_forced.sv carry_save_bits.sv --top carry_save_bits
prep -top carry_save_bits

[files]
$root/rtl/booth_rows.sv
$root/rtl/carry_save_tree.sv
$root/$work/carry_save_tree_forced.sv
$root/tests/bench/carry_save_bits.sv
SBY

cd "$work"
sby -f carry_save_bits.sby > sby.log 2>&1 || true
if grep -q "DONE (PASS" sby.log; then
  echo "bit $bit: no rounded product changes"
  exit 0
fi
grep -E "summary|DONE" sby.log | tail -4
echo "bit $bit: the proof did not pass, see $work/sby.log"
exit 1
