#!/bin/sh
# Fails a step whose log holds an error, an SDC line that synthesis could not run, a constraint whose
# object the timer could not find, or an activity dump whose clock period differs from the constraints.
log=$1
if [ ! -s "$log" ]; then
  echo "$log: missing or empty"
  exit 1
fi
if grep -E '^\[ERROR|^ERROR:|^Error:|\[SDC-002\]|\[WARNING STA-0(36[0-9]|37[0-9]|4[0-9][0-9])\]|\[WARNING STA-1452\]' "$log"; then
  echo "$log: failed"
  exit 1
fi
exit 0
