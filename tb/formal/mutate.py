#!/usr/bin/env python3
"""Write the RTL of one drawn mutant as a renamed copy of its module."""
import argparse
import pathlib
import sys

# Each change is the exact text that signoff's draw names (file and line) and what replaces it.
# Edits follow where a change needs more than one, and the rename gives the mutated copy its own
# module name.
MUTANTS = {
    3: {
        "file": "rtl/pimc_tx_in.sv",
        "line": 526,
        "find": "  always_ff @(posedge clk or negedge rst_n) begin\n"
                "    if (!rst_n) begin\n"
                "      started <= 1'b0;\n"
                "      present <= 8'd0;\n"
                "      pending <= 8'd0;\n"
                "      tick <= 6'd0;\n"
                "      wrapped <= 8'd0;\n"
                "      active_set <= 8'd0;\n"
                "      committed <= 8'd0;\n"
                "      for (int c = 0; c < 8; c++) begin\n"
                "        stamp[c] <= 6'd0;\n"
                "        count[c] <= 4'd0;\n"
                "        sequence_number[c] <= 2'd0;\n",
        "replace": "  always_ff @(posedge clk or negedge rst_n) begin\n"
                   "    if (!rst_n) begin\n"
                   "      started <= 1'b0;\n"
                   "      present <= 8'd0;\n"
                   "      pending <= 8'd0;\n"
                   "      tick <= 6'd0;\n"
                   "      wrapped <= 8'd0;\n"
                   "      active_set <= 8'd0;\n"
                   "      committed <= 8'd0;\n"
                   "      for (int c = 0; c < 8; c++) begin\n"
                   "        stamp[c] <= 6'd0;\n"
                   "        count[c] <= 4'd0;\n",
        "renames": [("module pimc_tx_in ", "module pimc_tx_in_mutant ")],
    },
    96: {
        "file": "rtl/pimc_sram_1p.sv",
        "line": 57,
        "find": "      pipe_landed <= access & ~write & ~host;\n",
        "replace": "      pipe_landed <= 1'b1 & ~host;\n",
        "renames": [("module pimc_sram_1p ", "module pimc_sram_1p_mutant ")],
    },
}

def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"mutate: {where}: expected text found {text.count(old)} times")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", type=int, choices=sorted(MUTANTS))
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    root = pathlib.Path(args.root)
    change = MUTANTS[args.mutant]
    text = (root / change["file"]).read_text()

    # the change must start at the line of the draw
    start = text.find(change["find"])
    if start < 0 or text.count("\n", 0, start) + 1 != change["line"]:
        sys.exit(f"mutate: {change['file']}:{change['line']} no longer holds the text of mutant {args.mutant}")
    text = replace_once(text, change["find"], change["replace"], change["file"])
    for old, new in change.get("edits", []) + change["renames"]:
        text = replace_once(text, old, new, change["file"])
    pathlib.Path(args.out).write_text(f"// mutant {args.mutant}: {change['file']}:{change['line']}\n" + text)


if __name__ == "__main__":
    main()
