#!/bin/sh
# stamp FILE INPUT...: writes the content hashes of the inputs into FILE, only when they differ from what
# it holds, so that the file's date moves only when an input's content does
stamp=$1
shift
hashes=$(sha256sum "$@") || { echo "stamp $stamp: an input cannot be read" >&2; exit 1; }
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hashes" ]; then
  mkdir -p "$(dirname "$stamp")"
  printf '%s\n' "$hashes" > "$stamp"
fi
