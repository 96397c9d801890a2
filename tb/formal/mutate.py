#!/usr/bin/env python3
"""Write the RTL of one drawn mutant as a renamed copy of its module."""
import argparse
import pathlib
import sys

# Each change is the exact text that signoff's draw names (file and line) and what replaces it.
# Edits follow where a change needs more than one, and the rename gives the mutated copy its own
# module name.
MUTANTS = {
    1: {
        "file": "rtl/pimc_rx.sv",
        "line": 409,
        # The draw holds the Q net of the register at 1, so every reader sees the bit set while the
        # register itself keeps its value, which nothing else reads. The copy stores the labels
        # under another name and reads them through a copy with that bit set.
        "find": "  always_ff @(posedge clk or negedge rst_n) begin\n"
                "    if (!rst_n) begin\n"
                "      item_valid <= '0;\n",
        "replace": "  logic [Branches-1:0][1:0][1:0] hold_seq_stored;\n"
                   "\n"
                   "  always_comb begin\n"
                   "    hold_seq = hold_seq_stored;\n"
                   "    hold_seq[0][1][0] = 1'b1;\n"
                   "  end\n"
                   "\n"
                   "  always_ff @(posedge clk or negedge rst_n) begin\n"
                   "    if (!rst_n) begin\n"
                   "      item_valid <= '0;\n",
        "edits": [
            ("      hold_seq <= '0;\n", "      hold_seq_stored <= '0;\n"),
            ("          hold_seq[b][0] <= winner[b]", "          hold_seq_stored[b][0] <= winner[b]"),
            ("          hold_seq[b][1] <= step_seq[b][1];", "          hold_seq_stored[b][1] <= step_seq[b][1];"),
        ],
        "renames": [("module pimc_rx ", "module pimc_rx_mutant ")],
    },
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
    4: {
        "file": "rtl/pimc_tx_in.sv",
        "line": 512,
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
    30: {
        "file": "rtl/pimc_rx.sv",
        "line": 154,
        # The draw holds bit 1 of the input of branch 7's compare at 0, so only taken[7] sees the
        # bit clear, while has_estimate and every other reader of the register see it as stored.
        "find": "      taken[b] = {1'b0, hold_kind[b][0] != HoldEmpty} + {1'b0, hold_kind[b][1] != HoldEmpty};\n",
        "replace": "      taken[b] = {1'b0, {hold_kind[b][0][1] && b != 7, hold_kind[b][0][0]} != HoldEmpty}\n"
                   "                 + {1'b0, hold_kind[b][1] != HoldEmpty};\n",
        "renames": [("module pimc_rx ", "module pimc_rx_mutant ")],
    },
    95: {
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
