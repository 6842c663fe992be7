#!/usr/bin/env bash
# The SS timing model with the late clock-to-qry_ready arc 2 ps faster: the
# comparison with flat timing must fail on qry_ready's setup slack, which it
# then reads optimistic.
set -euo pipefail
views=${VIEWS_DIR:-build/views}
sdc=${SDC:-$views/hornbill_occ_func_ss.sdc}
flat=${FLAT_REPORT:-$views/ports/handoff_func_slow.txt}
work=${CASE_DIR:-build/views_scratch}
sta=${STA:-sta -no_splash -exit}
mkdir -p "$work"

# Late arc of qry_ready: its timing group without an sdf_cond
python3 - "$views/hornbill_occ_ss.lib" "$work/arc_changed_ss.lib" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
pin = text.index('pin("qry_ready")')
end = text.index("\n    pin(", pin)
groups = []
for match in re.finditer(r"\n      timing\(\) \{", text[pin:end]):
    start = pin + match.start()
    groups.append((start, text.index("\n      }", start + 1)))
late = [(start, stop) for start, stop in groups if "sdf_cond" not in text[start:stop]]
if len(late) != 1:
    sys.exit(f"{len(late)} late clock-to-output groups on qry_ready")
start, stop = late[0]
shifted = lambda number: f"{float(number.group()) - 2.0:.2f}"
delays = lambda table: table.group(1) + re.sub(r"-?\d+(?:\.\d+)?", shifted, table.group(2)) + table.group(3)
group = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", delays, text[start:stop], flags=re.S)
if group == text[start:stop]:
    sys.exit("the arc did not change")
open(sys.argv[2], "w").write(text[:start] + group + text[stop:])
EOF

VIEW_CORNER=slow MODEL_LIB="$work/arc_changed_ss.lib" VIEW_SDC="$sdc" PORT_REPORT="$work/arc_changed.txt" \
  $sta scripts/model_timing.tcl > "$work/arc_changed.log" 2>&1

# The unchanged model must pass on qry_ready, so that the failure is the arc's.
python3 scripts/check_model_correlation.py --case "func SS" "$flat" "$views/models/func_slow.txt" \
  --out "$work/arc_unchanged_correlation.txt" > /dev/null || true
if grep -qE "^FAIL func SS: (setup|hold) qry_ready:" "$work/arc_unchanged_correlation.txt"; then
  echo "model_arc_changed: qry_ready fails on the unchanged model already"
  exit 1
fi

status=0
python3 scripts/check_model_correlation.py --case "func SS" "$flat" "$work/arc_changed.txt" \
  --out "$work/arc_changed_correlation.txt" > /dev/null || status=$?
if [ "$status" -ne 1 ]; then
  cat "$work/arc_changed_correlation.txt"
  echo "model_arc_changed: the comparison exited $status on a changed arc"
  exit 1
fi
grep "FAIL func SS: setup qry_ready:" "$work/arc_changed_correlation.txt"
echo "model_arc_changed: rejected as expected"
