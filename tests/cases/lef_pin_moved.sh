#!/usr/bin/env bash
# The speed grade's abstract with the tex_ready pin one M5 track east: the
# comparison with release 1.0's abstract must fail on it.
set -euo pipefail
lef=${GRADE_LEF:-build/1250/views/hornbill_occ.lef}
reference=${REFERENCE_LEF:-tools/views/hornbill_occ.lef}
work=${CASE_DIR:-build/1250/views_scratch}
mkdir -p "$work"
awk '/^  PIN tex_ready$/ {inside = 1}
     inside && /^ *RECT / {$2 = sprintf("%.3f", $2 + 0.144); $4 = sprintf("%.3f", $4 + 0.144); $0 = "        " $0; inside = 0}
     {print}' "$lef" > "$work/pin_moved.lef"
if cmp -s "$lef" "$work/pin_moved.lef"; then
  echo "lef_pin_moved: the copy did not change"
  exit 1
fi
status=0
python3 scripts/compare_lef_pins.py --reference "$reference" --lef "$work/pin_moved.lef" > "$work/pin_moved.log" || status=$?
if [ "$status" -ne 1 ]; then
  cat "$work/pin_moved.log"
  echo "lef_pin_moved: the comparison exited $status on a moved pin"
  exit 1
fi
grep -q "FAIL: pin tex_ready" "$work/pin_moved.log"
echo "lef_pin_moved: rejected as expected"
