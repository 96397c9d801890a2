#!/usr/bin/env python3
"""Times the block as its Liberty models in a wrapper and compares every port with the flat layout."""

import argparse
import filecmp
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views_common import CORNERS, ROOT, Failure, corner_libs, corner_spef, mode_parts, run_session  # noqa: E402

FINAL = "build/flow/results/ihp-sg13g2/pimc/base/6_final.odb"
SCRIPTS = Path(__file__).resolve().parent


def read_ports(path):
    """Clock periods and each port's direction and checks, from views_ports.tcl."""
    text = Path(path).read_text()
    if not text.rstrip().endswith("#end"):
        raise Failure(f"{path} ends early")
    periods, ports = {}, {}
    decoder = json.JSONDecoder()
    for block in re.split(r"^(?=#)", text, flags=re.M):
        if not block.strip() or block.startswith("#end"):
            continue
        head, _, body = block.partition("\n")
        words = head.split()
        if words[0] == "#clock":
            periods[words[1]] = float(words[2])
            continue
        if words[0] != "#port" or len(words) != 3:
            raise Failure(f"{path}: unread line '{head}'")
        body = body.strip()
        try:
            report, _ = decoder.raw_decode(body)
        except json.JSONDecodeError:
            raise Failure(f"{path}: report of {words[1]} is not JSON: {body[:80]}")
        ports[words[1]] = (words[2], report["checks"])
    if not ports:
        raise Failure(f"{path} lists no port")
    return periods, ports


def edge_time(periods, clock, edge):
    if clock is None:
        return 0.0
    return 0.0 if edge == "rise" else periods[clock] * 1e-9 / 2


def figures(periods, direction, checks):
    """Worst setup and hold slack, and for outputs the clock-to-output range, in seconds."""
    found = {}
    for check in checks:
        if check["type"] == "path_delay":
            continue
        side = "setup" if check["path_type"] == "max" else "hold"
        slack = check["slack"]
        found[side] = min(found.get(side, slack), slack)
        if direction == "output" and check.get("source_clock"):
            delay = check["data_arrival_time"] - edge_time(periods, check["source_clock"], check["source_clock_edge"])
            key = "clock_to_output_max" if side == "setup" else "clock_to_output_min"
            pick = max if side == "setup" else min
            found[key] = pick(found.get(key, delay), delay)
    return found


def commands(path):
    """The SDC's commands, with continued lines joined."""
    return [line for line in Path(path).read_text().replace("\\\n", " ").splitlines()
            if line.strip() and not line.startswith("#")]


def wrapper_sdc(flat_sdc, periods, ports, out, derated):
    """The flat SDC on the wrapper's ports, with each budget's reference pin resolved to its arrival."""
    lines = ["# pimc in a wrapper: clocks, environment and port budgets of the flat layout at this corner"]
    for command in commands(flat_sdc):
        if re.search(r"get_(cells|pins|nets)\b", command) or re.match(r"set_(input|output)_delay\b", command):
            continue
        if command.startswith("set_timing_derate") and not derated:
            continue
        if command.startswith("current_design"):
            command = "current_design pimc_wrapper"
        lines.append(command)

    # The input delay is the port's own arrival in the flat timing, which holds the budget and the
    # reference register's clock arrival. An output delay is the budget less that arrival.
    for name, (direction, checks) in sorted(ports.items()):
        for check in checks:
            clock = check.get("source_clock") if direction == "input" else check.get("target_clock")
            if not clock or check["type"] not in ("check", "output_delay"):
                continue
            side = "-max" if check["path_type"] == "max" else "-min"
            if direction == "input":
                delay = check["source_path"][0]["arrival"] - edge_time(periods, clock, check["source_clock_edge"])
            else:
                target = check.get("target_clock_path") or []
                reference = target[-1]["arrival"] if target else edge_time(periods, clock, check["target_clock_edge"])
                reference -= edge_time(periods, clock, check["target_clock_edge"])
                budget = check["margin"] if side == "-max" else -check["margin"]
                delay = budget - reference
            kind = "set_input_delay" if direction == "input" else "set_output_delay"
            line = f"{kind} {delay * 1e9:.4f} -clock [get_clocks {{{clock}}}] {side} -add_delay [get_ports {{{name}}}]"
            if line not in lines:
                lines.append(line)
    Path(out).write_text("\n".join(lines) + "\n")


def model_pins(model):
    """Pin names and directions of the model's one cell, and the pins that carry timing."""
    pins, timed, current = {}, set(), None
    for line in Path(model).read_text().splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            current = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)", line)
        if match and current and current not in pins:
            pins[current] = match.group(1)
        if re.match(r"\s*timing\s*\(", line) and current:
            timed.add(current)
    if not pins:
        raise Failure(f"{model} has no pin")
    return pins, timed


def wrapper_verilog(names, pins, out):
    buses = {}
    for name in names:
        base, _, index = name.partition("[")
        buses.setdefault(base, []).append(int(index.rstrip("]")) if index else None)
    declarations, connections = [], []
    for base, indices in sorted(buses.items()):
        direction = pins[f"{base}[{indices[0]}]" if indices[0] is not None else base]
        width = "" if indices[0] is None else f"[{max(indices)}:{min(indices)}] "
        declarations.append(f"  {direction} {width}{base};")
        connections.append(f"    .{base}({base})")
    text = ["module pimc_wrapper (" + ", ".join(sorted(buses)) + ");"] + declarations
    text += ["  pimc u_pimc (", ",\n".join(connections), "  );", "endmodule", ""]
    Path(out).write_text("\n".join(text))


def port_clock(direction, checks):
    """The clock of the port's worst setup path."""
    side = "target_clock" if direction == "input" else "source_clock"
    timed = [check for check in checks if check["type"] != "path_delay" and check.get(side)]
    timed.sort(key=lambda check: (check["path_type"] != "max", check["slack"]))
    return timed[0][side] if timed else "none"


def spread(rows, limit):
    """Each plain figure against the median of its corner, clock, direction and kind.

    The model's clock pin is one lumped load, so every figure on one clock moves by about the same
    amount; a single arc that strays from its fellows shows here well below the tolerance."""
    groups, problems, medians = {}, [], {}
    for row in rows:
        if row[1] == "plain" and row[6] is not None:
            groups.setdefault((row[0], row[7], row[8], row[3]), []).append(row)
    for key, members in sorted(groups.items()):
        differences = sorted(row[6] for row in members)
        middle = differences[len(differences) // 2]
        worst = max(members, key=lambda row: abs(row[6] - middle))
        medians[key] = (middle, worst[6] - middle, worst[2], len(members))
        for row in members:
            if abs(row[6] - middle) > limit:
                problems.append(f"{row[0]} {row[2]} {row[3]}: {(row[6] - middle) * 1e9:+.3f} ns from the "
                                f"{row[7]} {row[8]}s' median difference {middle * 1e9:+.3f} ns")
    return problems, medians


def compare(corner, derates, flat, wrapped, tolerance, rows, notes, over):
    """Rows of every figure; with plain timing, the figures above the tolerance go to over."""
    periods, flat_ports = flat
    _, wrapped_ports = wrapped
    problems = []
    for name in sorted(set(flat_ports) | set(wrapped_ports)):
        if name not in wrapped_ports or name not in flat_ports:
            where = "the wrapper" if name not in wrapped_ports else "the flat layout"
            problems.append(f"{corner} {name}: missing in {where}")
            continue
        direction = flat_ports[name][0]
        bounded = [check["slack"] for check in flat_ports[name][1] if check["type"] == "path_delay"]
        if bounded and derates == "plain":
            modelled = [check["slack"] for check in wrapped_ports[name][1] if check["path_type"] == "max"]
            notes.append(f"{corner} {name}: timed by set_max_delay in the flat layout (slack {min(bounded) * 1e9:.3f} ns), "
                         f"which a cell's arc can't carry; model setup slack "
                         f"{min(modelled) * 1e9 if modelled else float('nan'):.3f} ns, not compared")
        clock = port_clock(direction, flat_ports[name][1])
        flat_figures = figures(periods, direction, flat_ports[name][1])
        model_figures = figures(periods, direction, [check for check in wrapped_ports[name][1]
                                                     if not bounded or check["path_type"] != "max"])
        for key in sorted(set(flat_figures) | set(model_figures)):
            if key not in flat_figures or key not in model_figures:
                side = "model" if key not in model_figures else "flat layout"
                problems.append(f"{corner} {derates} {name} {key}: no path in the {side}")
                rows.append((corner, derates, name, key, flat_figures.get(key), model_figures.get(key), None,
                             clock, direction))
                continue
            difference = model_figures[key] - flat_figures[key]
            rows.append((corner, derates, name, key, flat_figures[key], model_figures[key], difference,
                         clock, direction))
            if derates == "plain" and abs(difference) > tolerance:
                over.append((abs(difference), f"{corner} {name} {key}: model {model_figures[key] * 1e9:.3f} ns, "
                                              f"flat {flat_figures[key] * 1e9:.3f} ns"))
    return problems


def listed_tolerance():
    """The bound of a tolerance miss listed in flow/pending, in seconds, and its line; None if not listed.

    The row gives the largest difference it accepts first, so a miss that grows still fails."""
    pending = ROOT / "flow" / "pending"
    if not pending.is_file():
        return None
    for line in pending.read_text().splitlines():
        match = re.match(r"check-views:tolerance\s+(.+)$", line)
        if match:
            bound = re.match(r"([0-9.]+) ps\b", match[1])
            if not bound:
                raise Failure(f"flow/pending's check-views:tolerance row does not begin with its bound in ps")
            return float(bound[1]) * 1e-12, match[1]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default=FINAL)
    parser.add_argument("--spef-dir", default="build/signoff/pimc/parasitics")
    parser.add_argument("--spef-db", default="build/signoff/pimc/layout/final.odb",
                        help="the database that the SPEF was extracted from; must equal --db")
    parser.add_argument("--models", default="views", help="folder with pimc_slow.lib and pimc_fast.lib")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--tolerance-ps", type=float, default=50.0)
    parser.add_argument("--spread-ps", type=float, default=20.0)
    parser.add_argument("--out", default="build/viewcheck")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    report = out / "report.txt"
    report.unlink(missing_ok=True)
    tolerance = args.tolerance_ps * 1e-12
    rows, problems, notes, over = [], [], [], []
    listed = None
    try:
        listed = listed_tolerance()
        if not Path(args.db).is_file():
            raise Failure(f"missing database {args.db}")
        if not Path(args.spef_db).is_file():
            raise Failure(f"missing {args.spef_db}, the database of the SPEF")
        if not filecmp.cmp(args.spef_db, args.db, shallow=False):
            raise Failure(f"{args.spef_db} differs from {args.db}, so the SPEF is not this layout's")
        parts = mode_parts(args.mode)
        for corner in args.corners.split(","):
            if corner not in CORNERS:
                raise Failure(f"unknown corner {corner}")
            model = Path(args.models) / f"pimc_{corner}.lib"
            if not model.is_file():
                raise Failure(f"missing model {model}")
            libs = corner_libs(corner)
            flat_sdc = out / f"flat_{corner}.sdc"
            run_session(SCRIPTS / "views_flat.tcl", out / f"flat_{corner}.log", {
                "VIEWS_LIBS": " ".join(libs), "VIEWS_DB": str(Path(args.db).resolve()),
                "VIEWS_SPEF": str(Path(corner_spef(args.spef_dir, corner)).resolve()),
                "VIEWS_SDC": " ".join(parts), "VIEWS_FLAT_SDC": str(flat_sdc.resolve()),
                "VIEWS_FLAT_DERATED": str((out / f"flat_{corner}_derated.txt").resolve()),
                "VIEWS_FLAT_PLAIN": str((out / f"flat_{corner}_plain.txt").resolve()), "VIEWS_STEP": f"flat {corner}"})

            for derates in ("plain", "derated"):
                flat = read_ports(out / f"flat_{corner}_{derates}.txt")
                pins, timed = model_pins(model)
                missing = sorted(set(flat[1]) - set(pins) - set(flat[0]))
                if missing:
                    raise Failure(f"{model} lacks ports {' '.join(missing[:8])}")
                untimed = sorted(set(pins) - set(flat[1]) - set(flat[0]))
                if set(untimed) & timed:
                    raise Failure(f"{model} times pins that the layout lacks: {' '.join(sorted(set(untimed) & timed))}")
                wrapper = out / f"wrapper_{corner}.v"
                wrapper_verilog(sorted(set(flat[1]) | set(flat[0])), pins, wrapper)
                wrapper_constraints = out / f"wrapper_{corner}_{derates}.sdc"
                wrapper_sdc(flat_sdc, flat[0], flat[1], wrapper_constraints, derates == "derated")

                wrapped_out = out / f"wrapper_{corner}_{derates}.txt"
                run_session(SCRIPTS / "views_wrapper.tcl", out / f"wrapper_{corner}_{derates}.log", {
                    "VIEWS_LIBS": libs[0], "VIEWS_MODEL": str(model.resolve()),
                    "VIEWS_WRAPPER": str(wrapper.resolve()), "VIEWS_WRAPPER_SDC": str(wrapper_constraints.resolve()),
                    "VIEWS_PORTS_OUT": str(wrapped_out.resolve()), "VIEWS_STEP": f"wrapper {corner} {derates}"},
                    tool="sta")
                problems += compare(corner, derates, flat, read_ports(wrapped_out), tolerance, rows, notes, over)
            if untimed:
                notes.append(f"{corner}: model pins without a port to time, left out of the wrapper: {' '.join(untimed)}")
        for corner in args.corners.split(","):
            if not any(row[0] == corner and row[1] == "plain" and row[6] is not None for row in rows):
                raise Failure(f"no port figure compared at the {corner} corner")
    except Failure as error:
        problems.append(f"check could not run: {error}")
    spread_problems, medians = spread(rows, args.spread_ps * 1e-12)
    problems += spread_problems

    # A listed miss stands only up to its listed bound, and a listing that no longer fails stops the check
    misses = []
    for difference, message in over:
        if listed and difference <= listed[0]:
            misses.append((difference, message))
        else:
            problems.append(message)
    if misses:
        worst = max(misses)
        notes.append(f"MISS {len(misses)} figures over {args.tolerance_ps:.0f} ps, the largest "
                     f"{worst[0] * 1e12:.0f} ps ({worst[1]}) (listed in flow/pending: {listed[1]})")
    if listed and not over and not problems:
        problems.append("flow/pending lists check-views:tolerance, which no longer fails")

    write_report(report, args, rows, problems, notes, medians)
    print(report.read_text())
    sys.exit(1 if problems else 0)


def write_report(report, args, rows, problems, notes, medians):
    lines = [f"Liberty models against the flat layout, mode {args.mode}",
             f"database {args.db}, SPEF {args.spef_dir}, models {args.models}",
             f"tolerance {args.tolerance_ps:.0f} ps on every figure of the plain timing (no derates), and "
             f"{args.spread_ps:.0f} ps from the median of its corner, clock, direction and figure",
             "difference = model - flat; a positive slack difference means that the model is optimistic", ""]
    measured = [row for row in rows if row[6] is not None]
    lines.append(f"{'corner':6} {'timing':8} {'figure':20} {'ports':>5} {'largest difference, ns':>22}  port")
    for corner in sorted({row[0] for row in rows}, reverse=True):
        for derates in ("plain", "derated"):
            for key in ("setup", "hold", "clock_to_output_max", "clock_to_output_min"):
                subset = [row for row in measured if row[:2] == (corner, derates) and row[3] == key]
                if subset:
                    worst = max(subset, key=lambda row: abs(row[6]))
                    lines.append(f"{corner:6} {derates:8} {key:20} {len(subset):5} {worst[6] * 1e9:+22.3f}  {worst[2]}")
    lines += ["", f"{'corner':6} {'clock':9} {'ports':7} {'figure':20} {'count':>5} {'median, ns':>10} "
                  f"{'largest from it, ns':>19}  port"]
    for (corner, clock, direction, key), (middle, largest, name, count) in medians.items():
        lines.append(f"{corner:6} {clock:9} {direction + 's':7} {key:20} {count:5} {middle * 1e9:+10.3f} "
                     f"{largest * 1e9:+19.3f}  {name}")
    lines.append("")
    plain = [row for row in measured if row[1] == "plain"]
    if plain:
        worst = max(plain, key=lambda row: abs(row[6]))
        lines.append(f"largest difference, plain timing: {worst[6] * 1e9:+.3f} ns ({worst[0]} {worst[2]} {worst[3]})")
    lines += notes
    lines += [f"FAIL {problem}" for problem in problems[:60]]
    if len(problems) > 60:
        lines.append(f"... and {len(problems) - 60} more")
    misses = any(note.startswith("MISS ") for note in notes)
    lines.append("RESULT " + ("FAIL" if problems else "PASS but for the listed miss" if misses else "PASS"))
    lines += ["", "corner timing port figure flat_ns model_ns difference_ns"]
    for corner, derates, name, key, flat, model, difference, _, _ in rows:
        show = lambda value: "-" if value is None else f"{value * 1e9:.3f}"
        lines.append(f"{corner} {derates} {name} {key} {show(flat)} {show(model)} {show(difference)}")
    report.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
