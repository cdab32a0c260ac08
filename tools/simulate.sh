#!/bin/sh
# Runs a testbench on a netlist in the four-state simulator and exits non-zero on an error, a failed
# assertion, a crash or a time-out.
#   tools/simulate.sh LOG "TOP ..." SECONDS FILELIST [PLUSARGS ...]
# Cells and macros run from the kit's models without their timing blocks, and FUNCTIONAL selects the
# macros' plain model.
set -u
log=$1
tops=$2
seconds=$3
files=$4
shift 4

top_options=""
for top in $tops; do
  top_options="$top_options --top $top"
done

timeout "$seconds" poppy sim -f "$files" -nospecify +define+FUNCTIONAL $top_options --threads 4 "$@" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
  echo "simulation stopped after $seconds s" >> "$log"
fi
exit $status
