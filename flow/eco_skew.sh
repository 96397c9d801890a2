#!/bin/bash
# Rounds after flow/eco_more.sh's, run by 'make eco-skew' from the result that those rounds leave
# when sign-off's figures still miss:
#   round 5: flow/eco_skew.tcl, the ECO with the clock pins of failing captures delayed one by one
#            and the drivers within 2% of their capacitance limit resized. Its purpose is to move
#            clock arrivals, so its comparison (scripts/eco_compare_skew.py) leaves the clock skew
#            figure unjudged; port skew, clock slew and every slack class still may not get worse.
#   round 6: flow/eco_skew.tcl again, from round 5's result, when that stood and still misses.
# A round that stands is renamed eco, and the result it replaces is kept as eco_before_N. The mark
# (first line: digest of the inputs; second line: what happened) keeps the rounds from running twice
# on one result; when the mark says that a round stands and the inputs changed, the stage's result
# is no longer the one the rounds started from, so the script stops and asks for the stage again.
# usage: flow/eco_skew.sh WORK_HOME FLOW_MK SIGNOFF_DIR
set -uo pipefail
cd "$(dirname "$0")/.."
work=$1 flow_mk=$2 signoff_dir=$3
results=$work/results/ihp-sg13g2/pimc
rounds="$results $work/logs/ihp-sg13g2/pimc $work/reports/ihp-sg13g2/pimc"
earlier=$results/eco/6_eco_clock.txt
mark=$results/eco/6_eco_skew.txt
python=${PYTHON_EXE:-python3}

for file in "$results/eco/.eco_inputs" "$earlier"; do
  if [ ! -f "$file" ]; then
    echo "eco: missing $file; run 'make eco-clock' first"
    exit 1
  fi
done
digest=$(cat "$results/eco/.eco_inputs" "$earlier" flow/eco_skew.tcl flow/eco.tcl flow/eco_skew.sh \
  scripts/eco_compare.py scripts/eco_compare_skew.py | sha256sum | cut -c1-64)
if [ -f "$mark" ]; then
  if [ "$(head -n 1 "$mark")" = "$digest" ]; then
    echo "eco: capture delay rounds up to date ($(tail -n 1 "$mark"))"
    exit 0
  fi
  if grep -q "stands" "$mark"; then
    echo "eco: the inputs of the capture delay rounds changed, and the stage's result is one of theirs; remove $results/eco and run the stage again"
    exit 1
  fi
fi

is_open() {  # sign-off's figures of a result still miss
  ! "$python" -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
    sys.exit(0 if all(item["status"] == "pass" or item["name"].startswith("pending/") \
    for name in ("parasitics", "slack", "clocks", "electrical") for item in checks[name]["items"]) else 1)' "$1"
}

note=""
round() {  # round N SCRIPT [COMPARISON]
  local n=$1 script=$2 compare=${3:-scripts/eco_compare.py}
  for folder in $rounds "$signoff_dir"; do rm -rf "$folder/eco_$n"; done
  rm -f "$signoff_dir/eco_$n.log"
  if make -f "$flow_mk" eco-round ECO_FROM=eco ECO_TO=eco_$n ECO_SCRIPT="$script" ECO_COMPARE="$compare"; then
    for folder in $rounds "$signoff_dir"; do
      rm -rf "$folder/eco_before_$n"; mv "$folder/eco" "$folder/eco_before_$n"; mv "$folder/eco_$n" "$folder/eco"
    done
    mv "$signoff_dir/eco.log" "$signoff_dir/eco_before_$n.log"; mv "$signoff_dir/eco_$n.log" "$signoff_dir/eco.log"
    cp "$results/eco_before_$n/.eco_inputs" "$results/eco/.eco_inputs"
    cp "$results/eco_before_$n/6_eco_clock.txt" "$results/eco/6_eco_clock.txt"
    note="$note round $n stands;"
    echo "eco: round $n stands"
    return 0
  fi
  note="$note round $n set aside;"
  echo "eco: round $n was set aside, the earlier result stands"
  return 1
}

if ! is_open "$signoff_dir/eco/report.json"; then
  note="no capture delay round: the figures are met"
elif round 5 flow/eco_skew.tcl scripts/eco_compare_skew.py && is_open "$signoff_dir/eco/report.json"; then
  round 6 flow/eco_skew.tcl scripts/eco_compare_skew.py
fi
printf '%s\n%s\n' "$digest" "${note# }" > "$mark"
