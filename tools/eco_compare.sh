#!/bin/sh
# Register-level comparison of release 1.1's synthesis with the patched RTL's: the changed cones, one a
# line, into OUT. eqcheck runs in the real folder below the build link, since it refuses paths through a link.
#   tools/eco_compare.sh BASE.v NEW.v WORK OUT
set -e
base=$1
new=$2
work=$(realpath -m "$3")
out=$4
lib_dir=$PDK_ROOT/ihp-sg13g2/libs.ref
platform_dir=$FLOW_HOME/platforms/ihp-sg13g2
rm -rf "$work"
mkdir -p "$work"
python3 tools/eco_compare.py "$base" "$new" "$work" "$out" \
  "$platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  "$lib_dir/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
  "$lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
