#!/bin/sh
# stamp [-n] FILE INPUT...: writes the content hashes of the inputs into FILE, only when they differ from what
# it holds, so that the file's date moves only when an input's content does. With -n (make -n) an input that
# an earlier stage would build may be missing, and is then written as missing.
dry_run=0
if [ "$1" = "-n" ]; then
  dry_run=1
  shift
fi
stamp=$1
shift
hashes=""
for input in "$@"; do
  if [ -f "$input" ]; then
    line=$(sha256sum "$input") || { echo "stamp $stamp: cannot read $input" >&2; exit 1; }
  elif [ $dry_run -eq 1 ]; then
    line="missing  $input"
  else
    echo "stamp $stamp: $input is missing" >&2
    exit 1
  fi
  hashes="$hashes$line
"
done
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")
" != "$hashes" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s' "$hashes" > "$stamp"
fi
