#!/usr/bin/env bash
# The derivative's placed layout with its first two north pins swapped, and
# with its settings asking for a core ratio that it lacks: the floorplan
# check must fail on each.
set -euo pipefail
flow_dir=${FLOW_DIR:-build/compact/flow}
settings=${VARIANT_SETTINGS:-flow/settings_compact.tcl}
reference=${REFERENCE_LEF:-tools/views/hornbill_occ.lef}
mkdir -p "$flow_dir/cases"

# the two westmost north pins trade places
case_def=$flow_dir/cases/pin_order_swapped.def
python3 - "$flow_dir/5_detail_place.def" "$case_def" <<'SWAP'
import re
import sys

text = open(sys.argv[1]).read()
start, end = text.index("\nPINS "), text.index("END PINS")
pins = text[start:end]
fixed = re.compile(r"(- (\S+) \+ NET [^;]*?FIXED \( )(\d+) (\d+)( \) N ;)", re.S)
north = sorted((int(match.group(3)), match.group(2)) for match in fixed.finditer(pins) if match.group(5) == " ) N ;"
               and int(match.group(4)) == max(int(other.group(4)) for other in fixed.finditer(pins)))
(first_x, first), (second_x, second) = north[0], north[1]
swap = {first: second_x, second: first_x}
pins = fixed.sub(lambda match: "%s%d %s%s" % (match.group(1), swap.get(match.group(2), int(match.group(3))),
                                              match.group(4), match.group(5)), pins)
open(sys.argv[2], "w").write(text[:start] + pins + text[end:])
print("swapped %s and %s" % (first, second))
SWAP

# the check on a placed DEF, with more settings read last where given
check() {
  python3 scripts/check_floorplan.py --settings flow/settings.tcl --settings "$settings" ${2:+--settings "$2"} \
    --pin-order "$reference" --floorplan "$flow_dir/1_floorplan.def" --placed "$1" --chains "$flow_dir/scan_chains.txt"
}

if check "$case_def" > "$flow_dir/cases/pin_order_swapped.log"; then
  echo "pin_order_swapped: the check passed two swapped north pins"
  exit 1
fi
grep -q "FAIL: pins on the north edge differ from the reference order" "$flow_dir/cases/pin_order_swapped.log"
echo "pin_order_swapped: rejected as expected"

narrow_settings=$flow_dir/cases/core_ratio_narrow.tcl
printf 'set core_ratio_min 1.52\nset core_ratio_max 1.55\n' > "$narrow_settings"
check "$flow_dir/5_detail_place.def" > /dev/null
if check "$flow_dir/5_detail_place.def" "$narrow_settings" > "$flow_dir/cases/core_ratio_narrow.log"; then
  echo "core_ratio_narrow: the check passed a core ratio outside its bounds"
  exit 1
fi
grep -q "FAIL: core ratio .* is outside 1.52 to 1.55" "$flow_dir/cases/core_ratio_narrow.log"
test "$(grep -c '^FAIL' "$flow_dir/cases/core_ratio_narrow.log")" -eq 1
echo "core_ratio_narrow: rejected as expected"
