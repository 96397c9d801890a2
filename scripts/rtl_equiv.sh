#!/bin/bash
# Sequential equivalence of the top's RTL against the RTL of another commit:
#   scripts/rtl_equiv.sh COMMIT [LANES]
# Both sides are elaborated flat with Yosys, the six SRAM macros are cut out (their pins become
# ports of both sides, so the nets into and out of them are compared), and equiv_simple and
# equiv_induct must prove every same-named register and port equal. Used for RTL changes that
# restructure logic without changing behaviour. Exits non-zero unless every equivalence is proved.
set -uo pipefail
cd "$(dirname "$0")/.."

commit=${1:?commit to compare against}
lanes=${2:-3}
out=${EQUIV_OUT:-build/equiv/$(git rev-parse --short "$commit")_L$lanes}
rm -rf "$out"
mkdir -p "$out/base/rtl"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for f in $files; do
  git show "$commit:$f" > "$out/base/$f" 2>/dev/null || { echo "EQUIV FAIL: $f not in $commit"; exit 1; }
done

# Blackbox views of the two macro masters, with the ports that pimc_sram_1p and pimc_sram_2p use
python3 - "$out/macros.v" <<'PY'
import sys
pins = [("CLK", 1, "input"), ("MEN", 1, "input"), ("WEN", 1, "input"), ("REN", 1, "input"),
        ("ADDR", "a", "input"), ("DIN", "d", "input"), ("DLY", 1, "input"), ("DOUT", "d", "output"),
        ("BM", "d", "input"), ("BIST_CLK", 1, "input"), ("BIST_EN", 1, "input"),
        ("BIST_MEN", 1, "input"), ("BIST_WEN", 1, "input"), ("BIST_REN", 1, "input"),
        ("BIST_ADDR", "a", "input"), ("BIST_DIN", "d", "input"), ("BIST_BM", "d", "input")]
text = ""
for name, sides, a, d in [("RM_IHPSG13_1P_256x64_c2_bm_bist", "A", 8, 64),
                          ("RM_IHPSG13_2P_512x32_c2_bm_bist", "AB", 9, 32)]:
    ports = []
    for side in sides:
        for pin, width, direction in pins:
            w = {"a": a, "d": d}.get(width, width)
            ports.append(f"  {direction} [{w - 1}:0] {side}_{pin}")
    text += f"(* blackbox *) module {name} (\n" + ",\n".join(ports) + "\n);\nendmodule\n"
open(sys.argv[1], "w").write(text)
PY

side() {  # side NAME ROOT
  cat <<YS
read_verilog -sv -lib $out/macros.v
read_slang --top pimc -G LANES=$lanes $out/macros.v $(for f in $files; do echo -n "$2/$f "; done) tb/kit_cells.sv
hierarchy -top pimc
proc; flatten; memory; opt_clean
select -set macros t:RM_IHPSG13*
expose -cut @macros %x @macros %d
delete @macros
rename pimc $1
write_rtlil $out/$1.il
design -reset
YS
}
{
  side gold "$out/base"
  side gate .
  cat <<YS
read_rtlil $out/gold.il
read_rtlil $out/gate.il
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
} > "$out/equiv.ys"

if timeout 3600 yosys -q -l "$out/equiv.log" "$out/equiv.ys" > /dev/null 2>&1; then
  grep "Equivalence successfully proven\|proven and" "$out/equiv.log"
  echo "EQUIV PASS: rtl at LANES $lanes equals $commit"
else
  tail -n 5 "$out/equiv.log"
  echo "EQUIV FAIL: rtl at LANES $lanes against $commit (log $out/equiv.log)"
  exit 1
fi
