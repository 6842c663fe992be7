#!/usr/bin/env bash
# The weight macro turned to MY, so its pins face the die edge: the floorplan check must fail on it.
set -euo pipefail
flow_dir=${FLOW_DIR:-build/flow}
case_def=$flow_dir/cases/weight_macro_mirrored.def
mkdir -p "$(dirname "$case_def")"
sed -E '/u_mlp[^ ]*u_weights[^ ]* fakeram7_64x256/ s/\) (N|FS) ;/) FN ;/' "$flow_dir/5_detail_place.def" > "$case_def"
grep -qE 'u_weights[^ ]* fakeram7_64x256 .*\) FN ;' "$case_def"

if python3 scripts/check_floorplan.py --settings flow/settings.tcl --floorplan "$flow_dir/1_floorplan.def" \
    --placed "$case_def" --chains "$flow_dir/scan_chains.txt" > "$flow_dir/cases/weight_macro_mirrored.log"; then
  echo "weight_macro_mirrored: the check passed a mirrored weight macro"
  exit 1
fi
grep -q "FAIL: weight macro stands at MY" "$flow_dir/cases/weight_macro_mirrored.log"
echo "weight_macro_mirrored: rejected as expected"
