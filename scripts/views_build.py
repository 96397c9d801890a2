#!/usr/bin/env python3
"""Hand-off views of the routed pimc: GDS, LEF, Liberty, netlists, SPEF and the SDC of each mode."""

import argparse
import filecmp
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from views_common import CORNERS, Failure, config, corner_libs, corner_spef, run_session, warnings  # noqa: E402

SCRIPTS = Path(__file__).resolve().parent
FINAL = "build/flow/results/ihp-sg13g2/pimc/base/6_final.odb"


def prepend(path, line):
    text = Path(path).read_text()
    Path(path).write_text(line + "\n" + text)


def lef_pins(path):
    """Each pin's use and the layers of its ports, from the LEF abstract."""
    pins, current, in_port = {}, None, False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            current, in_port = words[1], False
            pins[current] = {"use": "SIGNAL", "layers": set()}
        elif current and words[0] == "USE":
            pins[current]["use"] = words[1]
        elif current and words[0] == "PORT":
            in_port = True
        elif current and in_port and words[0] == "LAYER":
            pins[current]["layers"].add(words[1])
        elif current and words[0] == "END" and words[1:] == [current]:
            current = None
    return pins


def liberty_pins(path):
    return set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', Path(path).read_text(), flags=re.M))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", default=FINAL)
    parser.add_argument("--gds", help="default: 6_final.gds beside the database")
    parser.add_argument("--spef-dir", default="build/signoff/pimc/parasitics")
    parser.add_argument("--spef-db", default="build/signoff/pimc/layout/final.odb",
                        help="the database that the SPEF was extracted from; must equal --db")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--out", default="build/views")
    parser.add_argument("--check-lef", metavar="LEF", help="only check the supply pins of this LEF")
    args = parser.parse_args()

    if args.check_lef:
        lines = []
        try:
            check_lef(Path(args.check_lef), args.supply_layer, lines)
        except Failure as error:
            print(f"FAIL {error}")
            sys.exit(1)
        print("\n".join(lines) + "\nRESULT PASS")
        return

    # A failed run leaves no view of an earlier one behind
    out = Path(args.out).resolve()
    work = out / "work"
    for old in list(out.glob("pimc*")) + [out / "views_report.txt"]:
        old.unlink(missing_ok=True)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True, exist_ok=True)
    lines = [f"Hand-off views of {args.db}", f"SPEF from {args.spef_dir}", ""]
    try:
        build(args, out, work, lines)
    except Failure as error:
        lines.append(f"FAIL {error}")
        (out / "views_report.txt").write_text("\n".join(lines) + "\nRESULT FAIL\n")
        print("\n".join(lines), file=sys.stderr)
        sys.exit(1)
    (out / "views_report.txt").write_text("\n".join(lines) + "\nRESULT PASS\n")
    print("\n".join(lines) + "\nRESULT PASS")


def build(args, out, work, lines):
    database = Path(args.db)
    if not database.is_file():
        raise Failure(f"missing database {database}")
    database = database.resolve()

    # The parasitics must come from this very layout
    if not Path(args.spef_db).is_file():
        raise Failure(f"missing {args.spef_db}, the database of the SPEF")
    if not filecmp.cmp(args.spef_db, database, shallow=False):
        raise Failure(f"{args.spef_db} differs from {database}, so the SPEF in {args.spef_dir} is not this layout's")
    corners = list(CORNERS)
    env = {"VIEWS_DB": str(database), "VIEWS_CORNERS": " ".join(corners), "VIEWS_OUT": str(out)}
    for corner in corners:
        env[f"VIEWS_LIBS_{corner}"] = " ".join(corner_libs(corner))
        spef = Path(corner_spef(args.spef_dir, corner)).resolve()
        shutil.copyfile(spef, out / f"pimc_{corner}.spef")
        env[f"VIEWS_SPEF_{corner}"] = str(out / f"pimc_{corner}.spef")
        lines.append(f"SPEF {corner}: {spef.name} as pimc_{corner}.spef")

    # GDS as streamed
    gds = Path(args.gds) if args.gds else database.parent / "6_final.gds"
    if not gds.is_file():
        raise Failure(f"missing GDS {gds}")
    shutil.copyfile(gds, out / "pimc.gds")
    lines.append(f"GDS: {gds} as pimc.gds")

    # Standalone SDC of each mode, LEF and netlists with the first
    modes = config().get("mode", [])
    if not modes:
        raise Failure("signoff/pimc.toml lists no mode")
    for index, mode in enumerate(modes):
        name = mode["name"]
        sdc = out / f"pimc_{name}.sdc"
        original = work / f"{name}_paths_parts.txt"
        text = run_session(SCRIPTS / "views_write.tcl", work / f"write_{name}.log", {
            **env, "VIEWS_SDC": " ".join(str(Path(part).resolve()) for part in mode["sdc"]),
            "VIEWS_SDC_OUT": str(sdc), "VIEWS_PATHS": str(original), "VIEWS_FIRST": "1" if index == 0 else "0",
            "VIEWS_STEP": name})
        for warning in warnings(text):
            lines.append(f"note: {name} session: {warning}")
        prepend(sdc, f"# pimc {name} mode, written by make views (scripts/views_write.tcl, OpenSTA write_sdc)")
        if re.search(r"^source\b|clock_tree_built|at_mean_arrival|mean_clock_arrival|\$::", sdc.read_text(), flags=re.M):
            raise Failure(f"{sdc.name} still refers to a script or a variable")

        standalone = work / f"{name}_paths_standalone.txt"
        text = run_session(SCRIPTS / "views_sdc_check.tcl", work / f"sdc_check_{name}.log", {
            **env, "VIEWS_SDC_OUT": str(sdc), "VIEWS_PATHS": str(standalone), "VIEWS_STEP": name}, tool="sta")
        for warning in warnings(text):
            lines.append(f"note: {name} SDC check: {warning}")
        read_warnings = [line for line in warnings(text) if "sdc" in line.lower()]
        if read_warnings:
            raise Failure(f"{sdc.name} reads with warnings: {read_warnings[0]}")
        if original.read_text() != standalone.read_text():
            raise Failure(f"{sdc.name} alone on pimc.v times differently from the constraint parts, "
                          f"compare {original} with {standalone}")
        lines.append(f"SDC {name}: pimc_{name}.sdc reads alone in sta on pimc.v with both corners' SPEF, "
                     f"and its worst paths equal those of {' '.join(Path(part).name for part in mode['sdc'])}")

    check_lef(out / "pimc.lef", args.supply_layer, lines)
    prepend(out / "pimc.lef", "# pimc abstract, written by make views (scripts/views_write.tcl, OpenROAD write_abstract_lef)")

    # Liberty at each corner, from the functional SDC without the board's driver, whose delay
    # write_timing_model would count into every arc. Each port takes the slew that the driver gave it.
    functional = out / f"pimc_{modes[0]['name']}.sdc"
    commands = functional.read_text().replace("\\\n", " ").splitlines()
    kept = [line for line in commands if not line.startswith("set_driving_cell")]
    if len(kept) == len(commands):
        raise Failure(f"{functional.name} sets no driving cell, so the ports' slews would be unknown")
    for corner in corners:
        corner_env = {"VIEWS_LIBS": env[f"VIEWS_LIBS_{corner}"], "VIEWS_DB": str(database),
                      "VIEWS_SPEF": env[f"VIEWS_SPEF_{corner}"], "VIEWS_CORNER": corner}
        slews = work / f"slews_{corner}.sdc"
        run_session(SCRIPTS / "views_liberty.tcl", work / f"slews_{corner}.log", {
            **corner_env, "VIEWS_MODEL_SDC": str(functional), "VIEWS_SLEWS": str(slews), "VIEWS_STEP": "slews"})
        model_sdc = work / f"model_{corner}.sdc"
        model_sdc.write_text("\n".join(kept + ["# slews of the board's driver", slews.read_text()]))
        model = out / f"pimc_{corner}.lib"
        text = run_session(SCRIPTS / "views_liberty.tcl", work / f"liberty_{corner}.log", {
            **corner_env, "VIEWS_MODEL_SDC": str(model_sdc), "VIEWS_MODEL": str(model), "VIEWS_STEP": "liberty"})
        for warning in warnings(text):
            lines.append(f"note: Liberty {corner}: {warning}")
        prepend(model, f"/* pimc timing model at the {corner} corner ({CORNERS[corner]['cells']}, "
                       f"{CORNERS[corner]['spef']}.spef), written by make views (scripts/views_liberty.tcl, "
                       f"OpenSTA write_timing_model) */")
        missing = set(lef_pins(out / "pimc.lef")) ^ liberty_pins(model)
        if missing:
            raise Failure(f"{model.name} and pimc.lef disagree on pins {' '.join(sorted(missing)[:8])}")
        latency = clock_latency(model)
        lines.append(f"Liberty {corner}: pimc_{corner}.lib, {len(liberty_pins(model))} pins as in pimc.lef; "
                     f"clock tree latency {latency}")


def check_lef(path, supply_layer, lines):
    pins = lef_pins(path)
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    if not supplies:
        raise Failure(f"{path.name} has no supply pin")
    for name, pin in supplies.items():
        if pin["layers"] != {supply_layer}:
            raise Failure(f"{path.name}: supply pin {name} is on {' '.join(sorted(pin['layers'])) or 'no layer'}, "
                          f"not on {supply_layer} alone")
    bare = [name for name, pin in pins.items() if not pin["layers"]]
    if bare:
        raise Failure(f"{path.name}: pins without a shape: {' '.join(bare[:8])}")
    signal_layers = sorted({layer for pin in pins.values() if pin["use"] == "SIGNAL" for layer in pin["layers"]})
    lines.append(f"LEF: pimc.lef, {len(pins) - len(supplies)} signal pins on {' '.join(signal_layers)}, "
                 f"supply pins {' '.join(sorted(supplies))} on {supply_layer}")


def clock_latency(model):
    """min and max clock tree path of each clock pin, as written in the model."""
    text = Path(model).read_text()
    found = []
    for pin, body in re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction : input;\s*clock : true;(.*?)\n    \}', text, flags=re.S):
        values = re.findall(r"timing_type : (min|max)_clock_tree_path;.*?values\(\"([-\d.]+)\"\).*?values\(\"([-\d.]+)\"\)", body, flags=re.S)
        spans = {side: (float(rise), float(fall)) for side, rise, fall in values}
        if "min" in spans and "max" in spans:
            found.append(f"{pin} {min(spans['min']):.3f} to {max(spans['max']):.3f} ns")
    if not found:
        raise Failure(f"{Path(model).name} gives no clock tree latency")
    return ", ".join(found)


if __name__ == "__main__":
    main()
