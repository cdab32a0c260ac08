#!/bin/sh
# The ECO's routed netlist against the full synthesis of the patched RTL, register by register, with the
# scan outputs taken off both, as the sign-off equivalence check compares them. Every changed cone that
# the comparison lists is a fault.
#   tools/eco_equiv.sh FLOW_DIR STAGE SYNTH WORK
set -e
flow_dir=$1
stage=$2
synth=$3
work=$(realpath -m "$4")
rm -rf "$work"
mkdir -p "$work/inputs"

FLOW_DIR=$flow_dir EQUIV_STAGE=$stage EQUIV_NETLIST=$work/inputs/layout.v \
  laypnr -threads 4 -no_splash -exit flow/equiv_netlist.tcl > "$work/layout.log" 2>&1
tools/check_log.sh "$work/layout.log"
python3 - "$synth" "$work/inputs/synth.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = ", ".join(port.strip() for port in header.group(1).split(",") if port.strip() != "scan_out")
text = text[:header.start(1)] + ports + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])\s+scan_out;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
if count != 1:
    sys.exit("no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
PY
tools/eco_compare.sh "$work/inputs/synth.v" "$work/inputs/layout.v" "$work/compare" "$work/changed.txt"
if [ -s "$work/changed.txt" ]; then
  echo "equivalence: FAIL, $(wc -l < "$work/changed.txt") changed cones, see $work/changed.txt"
  exit 1
fi
echo "equivalence: PASS"
