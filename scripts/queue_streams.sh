#!/bin/bash
# Random streams of the pass queue count's facts through pimc_corr (tb/formal/pass_queue_streams.sv),
# at the RTL's flight list of 32, at 60eb8cf's list of 16 and at release 1.3's list of 8. The list of
# 32 must drop no pass and the list of 8 must drop some.
set -uo pipefail
cd "$(dirname "$0")/.."

seeds=${STREAMS_SEEDS:-20000}
rounds=${STREAMS_ROUNDS:-100}
out=${STREAMS_OUT:-build/streams}
jobs=${STREAMS_JOBS:-4}
mkdir -p "$out"
status=0

for variant in rtl depth16 depth8; do
  mutant=""
  [ "$variant" != rtl ] && mutant="--mutant flight_${variant/depth/depth_}"
  python3 tb/formal/pass_queue_enable.py corr $mutant --out "$out/corr_$variant.sv" || exit 1
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --top-module pass_queue_streams \
    -Mdir "$out/obj_$variant" -o streams "$out/corr_$variant.sv" tb/formal/pass_queue_sram.sv \
    tb/formal/pass_queue_streams.sv > "$out/build_$variant.log" 2>&1 \
    || { tail -n 20 "$out/build_$variant.log"; echo "STREAMS BUILD FAILED ($variant)"; exit 1; }

  # the heavy stream's fill is 48, as pass_queue_corr_bound.sby finds
  heavy=$("$out/obj_$variant/streams" +seeds=1 +rounds=7 +heavy | grep '^STREAMS')
  echo "$variant heavy: $heavy"
  echo "$heavy" | grep -q "deepest fill 48 " || { echo "FAIL $variant: heavy stream does not reach 48"; status=1; }

  line=$("$out/obj_$variant/streams" +seeds=$seeds +rounds=$rounds | grep '^STREAMS')
  echo "$variant: $line"
  dropped=$(echo "$line" | sed -n 's/.*: \([0-9]*\) with a dropped pass.*/\1/p')
  if [ -z "$dropped" ]; then
    echo "FAIL $variant: no result line"; status=1
  elif [ "$variant" = rtl ] && [ "$dropped" != 0 ]; then
    echo "FAIL rtl: $dropped streams dropped a pass"; status=1
  elif [ "$variant" = depth8 ] && [ "$dropped" = 0 ]; then
    echo "FAIL depth8: the list of 8 dropped no pass, so the streams do not reach the case they are for"; status=1
  fi
done
[ $status = 0 ] && echo "STREAMS PASS"
exit $status
