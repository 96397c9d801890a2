#!/usr/bin/env python3
"""Write the RTL of one drawn mutant as a renamed copy of its module."""
import argparse
import pathlib
import sys

# Each change is the exact text that signoff's draw names (file and line) and what replaces it.
# The renames give the mutated copy and its changed children their own module names.
MUTANTS = {
    3: {
        "file": "rtl/pimc_coef.sv",
        "line": 54,
        "find": "  always_ff @(posedge coef_clk or negedge rst_n) begin\n"
                "    if (!rst_n) begin\n"
                "      pipe_access <= 1'b0;\n"
                "    end else begin\n"
                "      pipe_access <= next_access;\n"
                "    end\n"
                "  end\n",
        "replace": "  always_ff @(posedge coef_clk) begin\n"
                   "    pipe_access <= next_access;\n"
                   "  end\n",
        "renames": [("module pimc_coef ", "module pimc_coef_mutant ")],
    },
    94: {
        "file": "rtl/pimc_sram_1p.sv",
        "line": 57,
        "find": "      pipe_landed <= access & ~write & ~host;\n",
        "replace": "      pipe_landed <= 1'b1 & ~host;\n",
        "renames": [("module pimc_sram_1p ", "module pimc_sram_1p_mutant ")],
    },
}

# mutant 94 sits in hist_bank0 alone, so the history module gets a copy that uses it there
PARENTS = {
    94: {
        "file": "rtl/pimc_hist.sv",
        "renames": [("module pimc_hist ", "module pimc_hist_mutant "),
                    ("  pimc_sram_1p #(\n      .WORDS    (256),\n      .BITS     (64),\n"
                     "      .ADDR_BITS(8)\n  ) hist_bank0 (",
                     "  pimc_sram_1p_mutant #(\n      .WORDS    (256),\n      .BITS     (64),\n"
                     "      .ADDR_BITS(8)\n  ) hist_bank0 (")],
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
    for old, new in change["renames"]:
        text = replace_once(text, old, new, change["file"])
    output = [f"// mutant {args.mutant}: {change['file']}:{change['line']}\n", text]

    parent = PARENTS.get(args.mutant)
    if parent:
        parent_text = (root / parent["file"]).read_text()
        for old, new in parent["renames"]:
            parent_text = replace_once(parent_text, old, new, parent["file"])
        output.append(parent_text)

    pathlib.Path(args.out).write_text("".join(output))


if __name__ == "__main__":
    main()
