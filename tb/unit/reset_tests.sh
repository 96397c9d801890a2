#!/bin/bash
# Reset unit tests of the top level: tb/unit/reset_tests.sh [RTL_DIR [OUT]]
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:-rtl}
out=${2:-build/unit/reset}
# flops of the host synchronizer that the release test holds for one edge, with the edge after release
holds=${RESET_HOLDS:-"stage[0]:1 stage[1]:2"}
mkdir -p "$out"

for tool in verilator timeout python3; do
  command -v "$tool" > /dev/null || { echo "RESET TESTS FAIL: no $tool"; exit 1; }
done
test -n "${PDK_ROOT:-}" || { echo "RESET TESTS FAIL: PDK_ROOT is not set"; exit 1; }

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/kit_cells.sv"
sources=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl") \
  || { echo "RESET TESTS FAIL: design.json unreadable"; exit 1; }

failed=0

run() {
  local image=$1 test=$2 name=$3
  local log="$out/$name.log"
  timeout 120 "$image" +test="$test" > "$log" 2>&1
  local status=$?
  # Verilator's own closing lines start with "- "
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "UNIT PASS $test" ]; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (exit $status): $(grep -m 1 'ERROR\|UNIT FAIL\|%Error' "$log")"
    grep 'ERROR\|UNIT FAIL\|%Error\|asserted' "$log" | head -n 8 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

build() {
  local name=$1
  shift
  # shellcheck disable=SC2086
  timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL "$@" -j 4 --top-module reset_tb \
    -Mdir "$out/$name" -o reset_tb $models $sources tb/unit/reset_tb.sv > "$out/$name.build.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || grep -q "USERERROR\|%Error" "$out/$name.build.log"; then
    tail -n 10 "$out/$name.build.log"
    echo "FAIL  build $name (exit $status)"
    failed=$((failed + 1))
    return 1
  fi
}

# host release with each held flop
for hold in $holds; do
  flop=${hold%%:*}
  edge=${hold##*:}
  name=host_release_${flop//[^a-z0-9]/_}
  if build "$name" "-DHOLD_FLOP=$flop" "-DHOLD_EDGE=$edge"; then
    run "$out/$name/reset_tb" host_release "$name"
  fi
done

# core reset asserted in mid-cycle
if build core; then
  run "$out/core/reset_tb" core_assert core_assert
fi

if [ $failed -ne 0 ]; then
  echo "RESET TESTS FAIL: $failed failed"
  exit 1
fi
echo "RESET TESTS PASS"
