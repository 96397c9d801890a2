#!/bin/bash
# The bench's runs of design.json at one lane count: scripts/bench_lanes.sh LANES [RUN...]
set -uo pipefail
cd "$(dirname "$0")/.."

lanes=${1:?LANES 3, 4 or 5}
shift
out=${BENCH_OUT:-build/bench/L$lanes}
mkdir -p "$out"

# Kit models of the macros, and the top with LANES as its default
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v tb/kit_cells.sv"
sed "s/parameter int LANES = 3/parameter int LANES = $lanes/" rtl/pimc.sv > "$out/pimc.sv"
grep -q "parameter int LANES = $lanes" "$out/pimc.sv" || { echo "no LANES default in rtl/pimc.sv"; exit 1; }
sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
sources=${sources/rtl\/pimc.sv/$out/pimc.sv}

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -j 4 \
  --top-module pimc_tb -Mdir "$out/obj" -o bench $models $sources > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; echo "BENCH BUILD FAILED at LANES $lanes"; exit 1; }
# -Wno-fatal lets an elaboration error of the RTL through as a warning
if grep -q "USERERROR" "$out/build.log"; then
  grep -A 1 "USERERROR" "$out/build.log"
  echo "BENCH BUILD FAILED at LANES $lanes"
  exit 1
fi

# Runs in parallel, four at a time
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ $# -gt 0 ]; then
  wanted=" $* "
  selected=()
  for run in "${runs[@]}"; do
    test=${run%% *}
    [[ $wanted == *" ${test#+test=} "* ]] && selected+=("$run")
  done
  runs=("${selected[@]}")
  [ ${#runs[@]} -eq $# ] || { echo "not every run of '$*' is in design.json"; exit 1; }
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
start=$(date +%s%N)
for run in "${runs[@]}"; do
  name=$(echo "${run//+/}" | tr ' ' ',')
  echo "$run +period_ns=$period" > "$out/$name.args"
  ( begin=$(date +%s%N)
    # shellcheck disable=SC2086
    "$out/obj/bench" +verilator+seed+1 +verilator+quiet $run +period_ns=$period > "$out/$name.log" 2>&1
    echo $(( ($(date +%s%N) - begin) / 1000000 )) > "$out/$name.ms" ) &
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do sleep 0.05; done
done
wait
wall=$(( ($(date +%s%N) - start) / 1000000 ))

failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "${run//+/}" | tr ' ' ',')
  took=$(cat "$out/$name.ms")
  total=$((total + took))
  # Verilator's own closing lines start with "- ", and the run must have read the cases of its lane count
  if [ "$(grep -v '^- ' "$out/$name.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$out/$name.log" \
      && grep -q "tests/cases/L$lanes/" "$out/$name.log"; then
    printf "PASS  %-22s %6d ms\n" "$name" "$took"
  else
    failed=$((failed + 1))
    printf "FAIL  %-22s %6d ms  %s\n" "$name" "$took" "$(grep -m 1 'ERROR\|BENCH FAIL\|%Error' "$out/$name.log")"
  fi
done
echo "LANES $lanes: $(( ${#runs[@]} - failed )) of ${#runs[@]} runs passed, $total ms of run time ($wall ms wall, four at a time)"
[ "$failed" -eq 0 ]
