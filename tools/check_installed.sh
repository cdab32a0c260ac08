#!/bin/sh
# Synthesis, layout, equivalence, simulation and sign-off come with the machine and cannot be installed
# from a registry; a missing one fails the run.
status=0
for program in gatesyn laypnr eqcheck poppy signoff verilator openroad; do
  if ! command -v "$program" > /dev/null; then
    echo "missing: $program"
    status=1
  fi
done
exit $status
