#!/usr/bin/env python3
"""Write a copy of pimc_sched or pimc_corr whose gated-clock registers are enable registers on clk."""
import argparse
import pathlib
import re
import sys

# The registers behind a clock gate load on the edges that the gate lets through, so each one
# becomes a register on clk that loads when the gate's enable is high. The copy then runs with
# one clock, and k-induction does not need the doubled steps of multiclock. The gate instance
# goes, since nothing reads its output any more.
MODULES = {
    "sched": {"file": "rtl/pimc_sched.sv", "clock": "sequencer_clk", "enable": "!stall_sequencer",
              "gate": "u_sequencer_gate", "blocks": 2},
    "corr": {"file": "rtl/pimc_corr.sv", "clock": "corr_clk", "enable": "run",
             "gate": "u_corr_gate", "blocks": 5},
}

# Mutants for the failing tasks: the exact text and what replaces it.
MUTANTS = {
    # the correlator's free bank check forgets the write buffer
    "corr_ignores_buffer": ("sched", "                           & ~(way_buffer_grant & (buffer_bank == k[0]));\n",
                            "                           ;\n"),
    # a host history request is forced after 15 cycles of waiting
    "force_early": ("sched", "pipe_hist_use[hist_host_bank] & (hist_wait == 4'd15);\n",
                    "pipe_hist_use[hist_host_bank] & (hist_wait == 4'd14);\n"),
    # the flight list of release 1.3 before the fix, seven passes in flight
    "flight_depth_8": ("corr", "  localparam int FlightDepth = 32;\n", "  localparam int FlightDepth = 8;\n"),
    # the flight list of 60eb8cf, fifteen passes in flight
    "flight_depth_16": ("corr", "  localparam int FlightDepth = 32;\n", "  localparam int FlightDepth = 16;\n"),
    # the flight list takes a pass with all but one of its entries in flight
    "flight_room_full": ("corr", "  assign flight_room = flight_count <= (FlightBits+1)'(FlightDepth - 2);\n",
                         "  assign flight_room = flight_count <= (FlightBits+1)'(FlightDepth - 1);\n"),
}


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        sys.exit(f"pass_queue_enable: {where}: expected text found {text.count(old)} times")
    return text.replace(old, new)


def convert(text, clock, enable, gate, blocks, where):
    found = 0

    # registers with an asynchronous reset: the first else at the block's own indent loads
    for reset in ("rst_n", "srst_n"):
        reset_head = f"  always_ff @(posedge {clock} or negedge {reset}) begin\n    if (!{reset}) begin\n"
        while reset_head in text:
            start = text.index(reset_head)
            branch = text.index("\n    end else begin\n", start)
            text = (text[:start] + f"  always_ff @(posedge clk or negedge {reset}) begin\n    if (!{reset}) begin\n"
                    + text[start + len(reset_head):branch]
                    + f"\n    end else if ({enable}) begin\n" + text[branch + len("\n    end else begin\n"):])
            found += 1

    plain_head = f"  always_ff @(posedge {clock}) begin\n"
    while plain_head in text:
        text = text.replace(plain_head, f"  always_ff @(posedge clk) if ({enable}) begin\n", 1)
        found += 1

    if found != blocks or clock + ")" in text.replace(f".gated_clk({clock})", ""):
        sys.exit(f"pass_queue_enable: {where}: {found} blocks on {clock}, expected {blocks}")

    gate_text = re.search(rf"  pimc_clock_gate {gate} \(.*?\n  \);\n", text, re.S)
    if gate_text is None:
        sys.exit(f"pass_queue_enable: {where}: no instance {gate}")
    return text.replace(gate_text.group(0), "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("module", choices=sorted(MODULES))
    parser.add_argument("--mutant", choices=sorted(MUTANTS))
    parser.add_argument("--root", default=".")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spec = MODULES[args.module]
    text = (pathlib.Path(args.root) / spec["file"]).read_text()
    if args.mutant:
        module, old, new = MUTANTS[args.mutant]
        if module != args.module:
            sys.exit(f"pass_queue_enable: mutant {args.mutant} changes pimc_{module}")
        text = replace_once(text, old, new, spec["file"])
    text = convert(text, spec["clock"], spec["enable"], spec["gate"], spec["blocks"], spec["file"])
    label = f", mutant {args.mutant}" if args.mutant else ""
    out = pathlib.Path(args.out)
    out.write_text(f"// {spec['file']} with enable registers{label}\n" + text)

    # the wrappers take the queue and flight list depths of the copy, mutant included
    if args.module == "corr":
        depths = {}
        for name in ("QueueDepth", "FlightDepth"):
            found = re.search(rf"localparam int {name} = (\d+);", text)
            if found is None:
                sys.exit(f"pass_queue_enable: {spec['file']}: no {name}")
            depths[name] = int(found.group(1))
        queue, flight = depths["QueueDepth"], depths["FlightDepth"]
        (out.parent / "pass_queue_depth.vh").write_text(
            f"`define PASS_QUEUE_DEPTH {queue}\n`define PASS_QUEUE_BITS {queue.bit_length()}\n"
            f"`define FLIGHT_DEPTH {flight}\n`define FLIGHT_BITS {(flight - 1).bit_length()}\n")


if __name__ == "__main__":
    main()
