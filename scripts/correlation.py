#!/usr/bin/env python3
"""Flow timing at placement, global route and the final layout against sign-off's, path by path."""

import argparse
import os
import re
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import path_table  # noqa: E402

ROOT = path_table.ROOT
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
DIFFERENCE_NS = 0.15


def stages(release):
    base = Path(release) / "flow/results/ihp-sg13g2/pimc/base"
    rc = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/setRC.tcl"
    return {
        "placement": dict(db=base / "3_place.odb", parasitics="placement", rc=rc, tree=False, estimate=True),
        "global route": dict(db=base / "5_1_grt.odb", parasitics="global_routing", rc=rc, guides=base / "route.guide",
                             tree=True, estimate=True),
        "final, flow extraction": dict(db=base / "6_final.odb", parasitics="spef", spef=base / "6_final.spef",
                                       tree=True, estimate=False),
    }


def stage_file(out, name, suffix):
    return out / (re.sub(r"\W+", "_", name).strip("_") + suffix)


def time_stage(out, name, stage, endpoints):
    estimate = stage_file(out, name, ".spef") if stage["estimate"] else None
    return path_table.run_timer(stage["db"], stage_file(out, name, ".json"), stage["parasitics"], spef=stage.get("spef"),
                                rc=stage.get("rc"), guides=stage.get("guides"), tree=stage["tree"],
                                endpoints=endpoints, estimate_spef=estimate)


# SPEF totals

def read_spef(path, wanted=None):
    """{net: (resistance ohm, capacitance fF)} with the file's units applied; wanted limits the nets."""
    scale = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6}
    ohms = {"OHM": 1.0, "KOHM": 1e3}
    names, totals = {}, {}
    c_unit = r_unit = None
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * scale[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * ohms[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map" and line.startswith("*") and not line.startswith("*D_NET"):
                words = line.split(None, 1)
                if len(words) == 2:
                    names[words[0]] = words[1].strip().replace("\\", "")
                else:
                    section = None
            elif line.startswith("*D_NET"):
                section = "net"
                _, key, total = line.split()[:3]
                name = names.get(key, key.replace("\\", ""))
                net = name if wanted is None or name in wanted else None
                if net is not None:
                    totals[net] = [0.0, float(total) * c_unit]
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                net = None
                section = "net"
            elif section == "res" and net is not None and line.strip():
                totals[net][0] += float(line.split()[3]) * r_unit
    if c_unit is None or r_unit is None:
        sys.exit(f"{path}: no C_UNIT or R_UNIT")
    return {net: tuple(value) for net, value in totals.items()}


# Routed lengths and vias from DEF

def read_def_routes(path):
    """{net: {layer or cut: length um or via count}} of the regular wiring of every net."""
    routes = {}
    units = None
    in_nets = False
    net = None
    statement = []

    def close(words):
        if not words:
            return
        counts = {}
        layer = None
        point = None
        starts = [at for at, word in enumerate(words) if word in ("ROUTED", "FIXED", "COVER")]
        if "CLOCK" in words[:starts[0] if starts else len(words)]:
            counts["clock"] = 1
        if not starts:
            routes[net] = counts
            return
        index = starts[0] - 1
        while index < len(words):
            word = words[index]
            if word in ("+", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
                if word in ("ROUTED", "FIXED", "COVER"):
                    layer, point = words[index], None
                    index += 1
                continue
            if word == "NEW":
                layer, point = words[index + 1], None
                index += 2
                continue
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                index += 4 if words[index + 3] == ")" else 5
                x = point[0] if x == "*" else int(x)
                y = point[1] if y == "*" else int(y)
                if point is not None and layer in LAYERS:
                    counts[layer] = counts.get(layer, 0.0) + (abs(x - point[0]) + abs(y - point[1])) / units
                point = (x, y)
                continue
            if word == "RECT":
                index += 7
                continue
            if word in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
                index += 2
                continue
            if word in ("TAPER", "VIRTUAL"):
                index += 1
                continue
            cut = re.match(r"(TopVia\d|Via\d)", word)
            if cut and point is not None:
                counts[cut.group(1)] = counts.get(cut.group(1), 0) + 1
            index += 1
        routes[net] = counts

    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                close(statement)
                break
            words = line.replace(";", " ; ").split()
            if words and words[0] == "-":
                close(statement)
                net = words[1].replace("\\", "")
                statement = []
                words = words[2:]
            statement += [word for word in words if word != ";"]
    if units is None or not routes:
        sys.exit(f"{path}: no units or no routed nets")
    return routes


def layer_fit(routes, extracted, clock=False):
    """Least-squares R and C per um of each layer, and R per via, from the routed signal or clock nets."""
    columns = [name for name in LAYERS + CUTS if any(name in counts for counts in routes.values())]
    rows, resistance, capacitance = [], [], []
    for net, counts in routes.items():
        if net not in extracted or sum(counts.get(layer, 0.0) for layer in LAYERS) < 5.0:
            continue
        if bool(counts.get("clock")) != clock:
            continue
        rows.append([counts.get(name, 0.0) for name in columns])
        resistance.append(extracted[net][0])
        capacitance.append(extracted[net][1])
    matrix = numpy.array(rows)
    layers = [index for index, name in enumerate(columns) if name in LAYERS]
    r_fit = numpy.linalg.lstsq(matrix, numpy.array(resistance), rcond=None)[0]
    c_fit = numpy.linalg.lstsq(matrix[:, layers], numpy.array(capacitance), rcond=None)[0]
    fit = {name: {"r": r_fit[index]} for index, name in enumerate(columns)}
    for position, index in enumerate(layers):
        fit[columns[index]]["c"] = c_fit[position]
    lengths = {name: matrix[:, index].sum() for index, name in enumerate(columns)}
    return fit, lengths, len(rows)


def flow_rc(path):
    """set_layer_rc and set_wire_rc figures of an RC file, in ohm and fF per um and ohm per via."""
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if line.startswith("set_layer_rc"):
            name = words[words.index("-via") + 1] if "-via" in words else words[words.index("-layer") + 1]
            entry = figures.setdefault(name, {})
            if "-resistance" in words:
                entry["r"] = float(words[words.index("-resistance") + 1]) * 1e3
            if "-capacitance" in words:
                entry["c"] = float(words[words.index("-capacitance") + 1]) * 1e3
        elif line.startswith("set_wire_rc -signal"):
            figures["signal"] = {"r": float(words[words.index("-resistance") + 1]) * 1e3,
                                 "c": float(words[words.index("-capacitance") + 1]) * 1e3}
    return figures


# Global against detailed route lengths

def route_lengths(db, nets, out):
    net_file = out / "path_nets.txt"
    net_file.write_text("".join(net + "\n" for net in sorted(nets)))
    report = out / "route_lengths.txt"
    log = out / "route_lengths.log"
    env = dict(os.environ, CORRELATION_DB=str(db), CORRELATION_NETS=str(net_file), CORRELATION_OUT=str(report))
    with open(log, "w") as stream:
        subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit",
                        str(ROOT / "scripts/correlation_lengths.tcl")], env=env, stdout=stream, stderr=subprocess.STDOUT,
                       timeout=900, check=False)
    if "LENGTHS DONE" not in log.read_text():
        sys.exit(f"route lengths failed, see {log}")
    text = log.read_text() + (report.read_text() if report.exists() else "")
    lengths = {}
    for match in re.finditer(r"Net (\S+) (global|detailed) route wire length: ([\d.]+)um", text):
        lengths.setdefault(match.group(1).replace("\\", ""), {})[match.group(2)] = float(match.group(3))
    if not lengths:
        sys.exit(f"no route lengths in {log}")
    return lengths


# Tables

def rst_table(header, rows):
    return path_table.rst_table(header, rows)


def mean(values):
    values = [value for value in values if value is not None]
    return sum(values) / len(values) if values else float("nan")


def compare(flow, signoff):
    """Per endpoint differences flow minus sign-off."""
    pairs = []
    for mine, theirs in zip(flow, signoff):
        if mine is None or theirs is None:
            continue
        pairs.append({
            "endpoint": theirs["endpoint"],
            "slack": mine["slack_ns"] - theirs["slack_ns"],
            "cell": mine["cell_delay_ns"] - theirs["cell_delay_ns"],
            "wire": mine["wire_delay_ns"] - theirs["wire_delay_ns"],
            "launch": (mine["launch_arrival_ns"] or 0.0) - (theirs["launch_arrival_ns"] or 0.0),
            "capture": (mine["capture_arrival_ns"] or 0.0) - (theirs["capture_arrival_ns"] or 0.0),
            "mine": mine, "theirs": theirs,
        })
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="build folder of the release run (the clean checkout's build/)")
    parser.add_argument("--endpoints", required=True, help="endpoints, one a line (path_table.py --write-endpoints)")
    parser.add_argument("--signoff", required=True, help="path_table.py JSON of the base layout on sign-off's SPEF")
    parser.add_argument("--signoff-spef", help="sign-off's parasitics of the base layout at the slow corner")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--reuse", action="store_true", help="read the timer runs of an earlier call")
    parser.add_argument("--rc", help="layer RC file for the estimates (default: the platform's setRC.tcl)")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    release = Path(args.release)
    base = release / "flow/results/ihp-sg13g2/pimc/base"
    signoff_spef = Path(args.signoff_spef or release / "signoff/base/parasitics/slow_1p08V_125C.spef")
    plan = stages(release)
    if args.rc:
        for stage in plan.values():
            if "rc" in stage:
                stage["rc"] = Path(args.rc)
    for stage in plan.values():
        for key in ("db", "spef", "rc"):
            if key in stage and not Path(stage[key]).is_file():
                sys.exit(f"no file {stage[key]}")

    if not args.reuse:
        with ThreadPoolExecutor(len(plan)) as pool:
            list(pool.map(lambda item: time_stage(out, item[0], item[1], args.endpoints), plan.items()))

    _, signoff = path_table.load(args.signoff)
    results = {name: path_table.load(stage_file(out, name, ".json"))[1] for name in plan}

    # Stage table
    print("Per stage, flow minus sign-off, mean over the endpoints found in both")
    header = ["Stage", "Ends", "Flow slack", "Sign-off slack", "Slack", "Cell", "Wire", "Launch", "Capture",
              "Over 0.15"]
    rows = [["sign-off, base", len([r for r in signoff if r]), "", f"{mean([r['slack_ns'] for r in signoff if r]):.3f}",
             "", f"{mean([r['cell_delay_ns'] for r in signoff if r]):.3f}",
             f"{mean([r['wire_delay_ns'] for r in signoff if r]):.3f}",
             f"{mean([r['launch_arrival_ns'] for r in signoff if r]):.3f}",
             f"{mean([r['capture_arrival_ns'] for r in signoff if r]):.3f}", ""]]
    comparisons = {}
    for name, records in results.items():
        pairs = compare(records, signoff)
        comparisons[name] = pairs
        rows.append([name, len(pairs), f"{mean([p['mine']['slack_ns'] for p in pairs]):.3f}",
                     f"{mean([p['theirs']['slack_ns'] for p in pairs]):.3f}",
                     f"{mean([p['slack'] for p in pairs]):+.3f}", f"{mean([p['cell'] for p in pairs]):+.3f}",
                     f"{mean([p['wire'] for p in pairs]):+.3f}", f"{mean([p['launch'] for p in pairs]):+.3f}",
                     f"{mean([p['capture'] for p in pairs]):+.3f}",
                     sum(abs(p["slack"]) > DIFFERENCE_NS for p in pairs)])
    print(rst_table(header, rows))
    for name, pairs in comparisons.items():
        spread = [p["slack"] for p in pairs]
        print(f"{name}: slack difference {min(spread):+.3f} to {max(spread):+.3f} ns, "
              f"worst flow slack {min(p['mine']['slack_ns'] for p in pairs):.3f} ns, "
              f"levels {mean([p['mine']['levels'] for p in pairs]):.1f} against "
              f"{mean([p['theirs']['levels'] for p in pairs]):.1f}, buffers "
              f"{mean([p['mine']['buffers'] + p['mine']['inverters'] for p in pairs]):.1f} against "
              f"{mean([p['theirs']['buffers'] + p['theirs']['inverters'] for p in pairs]):.1f}")

    # Per-net R and C of the nets on sign-off's paths
    path_nets = {net["net"] for record in signoff if record for net in record["nets"] if net["net"]}
    extracted = read_spef(signoff_spef)
    print(f"\n{len(path_nets)} nets on sign-off's paths, {len(extracted)} nets extracted")
    sources = {"placement": stage_file(out, "placement", ".spef"),
               "global route": stage_file(out, "global route", ".spef"),
               "final, flow extraction": base / "6_final.spef"}
    header = ["Parasitics", "Nets", "R ratio", "C ratio", "R, ohm", "C, fF", "Sign-off R", "Sign-off C"]
    rows = []
    for name, spef in sources.items():
        figures = read_spef(spef, path_nets)
        common = [net for net in path_nets if net in figures and net in extracted and extracted[net][1] > 0]
        if not common:
            sys.exit(f"{spef}: none of the path nets")
        r_ratio = statistics.median(figures[n][0] / extracted[n][0] for n in common if extracted[n][0] > 0)
        c_ratio = statistics.median(figures[n][1] / extracted[n][1] for n in common)
        rows.append([name, len(common), f"{r_ratio:.2f}", f"{c_ratio:.3f}",
                     f"{sum(figures[n][0] for n in common):.0f}", f"{sum(figures[n][1] for n in common):.0f}",
                     f"{sum(extracted[n][0] for n in common):.0f}", f"{sum(extracted[n][1] for n in common):.0f}"])
    print("Ratios are medians over the nets, flow over sign-off; sums over the same nets")
    print(rst_table(header, rows))

    # Per-layer figures from the routed nets
    routes = read_def_routes(base / "6_final.def")
    fit, lengths, count = layer_fit(routes, extracted)
    estimate = flow_rc(plan["global route"]["rc"])
    print(f"\nPer-layer fit over {count} routed nets against sign-off's slow extraction")
    header = ["Layer", "Length, mm", "R fit", "R flow", "C fit", "C flow"]
    rows = []
    for name in LAYERS + CUTS:
        if name not in fit:
            continue
        unit = "ohm" if name in CUTS else "ohm/um"
        rows.append([name, f"{lengths[name] / 1000:.1f}" if name in LAYERS else f"{lengths[name]:.0f} vias",
                     f"{fit[name]['r']:.3f} {unit}", f"{estimate.get(name, {}).get('r', float('nan')):.3f}",
                     f"{fit[name]['c']:.4f}" if "c" in fit[name] else "",
                     f"{estimate.get(name, {}).get('c', float('nan')):.4f}" if name in LAYERS else ""])
    print(rst_table(header, rows))
    print(f"set_wire_rc -signal: {estimate['signal']['r']:.3f} ohm/um, {estimate['signal']['c']:.4f} fF/um")
    total_length = sum(lengths[name] for name in LAYERS if name in lengths)
    print(f"wiring {total_length / 1000:.0f} mm; length-weighted C of the fit "
          f"{sum(fit[n]['c'] * lengths[n] for n in LAYERS if n in fit) / total_length:.4f} fF/um")

    # Via share of the path nets
    via_r = sum(fit[cut]["r"] * routes[net].get(cut, 0) for net in path_nets if net in routes for cut in CUTS if cut in fit)
    wire_r = sum(extracted[net][0] for net in path_nets if net in extracted)
    print(f"vias carry {via_r:.0f} of {wire_r:.0f} ohm on the path nets by the fit")

    # Detours
    lengths = route_lengths(base / "6_final.odb", path_nets, out)
    both = [net for net, value in lengths.items() if "global" in value and "detailed" in value]
    ratio = statistics.median(lengths[n]["detailed"] / lengths[n]["global"] for n in both if lengths[n]["global"] > 0)
    print(f"\ndetailed over global route length on {len(both)} path nets: median {ratio:.3f}, "
          f"sum {sum(lengths[n]['detailed'] for n in both):.0f} against {sum(lengths[n]['global'] for n in both):.0f} um")
    long_ones = sorted(both, key=lambda n: lengths[n]["detailed"] - lengths[n]["global"], reverse=True)[:5]
    for net in long_ones:
        print(f"  {net}: detailed {lengths[net]['detailed']:.0f} um, global {lengths[net]['global']:.0f} um")

    # Macro pins on the paths
    macro_pins = sum(1 for record in signoff if record for net in record["nets"] if "u_macro" in net["load"] or
                     "u_macro" in net["driver"])
    print(f"\nSRAM pins on sign-off's paths: {macro_pins}")


if __name__ == "__main__":
    main()
