"""Compares sign-off's timing figures of a layout before and after its ECO, and fails when a class got worse."""

import argparse
import json
import re
import sys

CHECKS = ("parasitics", "slack", "clocks", "electrical")

# A figure beyond its bar is worse when it moved by more than its tolerance, or when it met the bar before
TOLERANCE = {
    "wns": 0.005,
    "tns": 0.05,
    "count": 0,
    "slew_ns": 0.005,
    "capacitance_ff": 1.0,
    "fanout": 0,
    "skew_ns": 0.005,
    "clock_slew_ps": 1.0,
}

SLACK = re.compile(r"^(?P<value>-?[0-9.]+(?:e-?[0-9]+)?) ns \(at least (?P<bar>-?[0-9.]+)\)")
MISSES = re.compile(r"(?P<misses>[0-9]+) of (?P<endpoints>[0-9]+) endpoints miss, by (?P<total>[0-9.]+) ns in all")
PINS_OVER = re.compile(
    r"^(?P<count>[0-9]+) pins over(?:; worst (?P<pin>\S+) (?P<value>-?[0-9.]+)(?: (?P<unit>[a-zA-Z]+))? "
    r"\(at most (?P<bar>[0-9.]+)\))?"
)
PORTS = re.compile(r"^(?P<count>[0-9]+) ports meet logic with no buffer or pad between")
AT_MOST = re.compile(r"^(?P<value>-?[0-9.]+) (?P<unit>ns|ps) \(at most (?P<bar>[0-9.]+)\)")
TREE = re.compile(r"^(?P<count>[0-9]+) clock pins")
UNANNOTATED = re.compile(r"^(?P<count>[0-9]+) of (?P<nets>[0-9]+) loaded nets have no or partial parasitics")
SCALE = {"ns": ("slew_ns", 1.0), "ps": ("slew_ns", 1e-3), "fF": ("capacitance_ff", 1.0), "pF": ("capacitance_ff", 1e3)}


class Unreadable(Exception):
    pass


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise Unreadable(f"figure {name} is missing")
    return float(value)


def classes(report, label):
    """Returns {class: (value, bar, kind, better)}, where better is +1 when a larger value is better."""
    for check in CHECKS:
        if check in report.get("not_run", []) or check not in report.get("checks", {}):
            raise Unreadable(f"{label}: check {check} did not run")
        if report["checks"][check].get("status") not in ("pass", "fail", "open"):
            raise Unreadable(f"{label}: check {check} has status {report['checks'][check].get('status')}")
    found = {}

    for item in report["checks"]["slack"]["items"]:
        name, text = item["name"], item["text"]
        if name.startswith("pending/"):
            continue
        match = SLACK.match(text)
        if not match:
            raise Unreadable(f"{label}: slack item {name} not understood: {text}")
        kind, mode, corner = name.split("/")
        bar = float(match["bar"])
        value = float(match["value"])
        if kind not in ("setup", "hold"):
            found[f"{kind} WNS {mode} {corner}"] = (value, bar, "wns", 1)
            continue
        value = figure(report, f"{kind}_slack_{mode}_{corner}_ns")
        found[f"{kind} WNS {mode} {corner}"] = (value, bar, "wns", 1)
        misses = MISSES.search(text)
        if misses:
            total = -float(misses["total"])
        elif value >= bar:
            total = 0.0
        else:
            raise Unreadable(f"{label}: slack item {name} misses without a total: {text}")
        found[f"{kind} TNS {mode} {corner}"] = (total, 0.0, "tns", 1)

    for item in report["checks"]["electrical"]["items"]:
        name, text = item["name"], item["text"]
        if name.startswith("pending/"):
            continue
        if name == "port_buffers":
            match = PORTS.match(text)
            if not match:
                raise Unreadable(f"{label}: electrical item {name} not understood: {text}")
            found["ports without buffer"] = (int(match["count"]), 0, "count", -1)
            continue
        match = PINS_OVER.match(text)
        if not match:
            raise Unreadable(f"{label}: electrical item {name} not understood: {text}")
        kind, mode, corner = name.split("/")
        found[f"{kind} pins over {mode} {corner}"] = (int(match["count"]), 0, "count", -1)
        excess = 0.0
        if kind == "fanout":
            tolerance_kind, scale = "fanout", 1.0
        elif match["unit"] in SCALE:
            tolerance_kind, scale = SCALE[match["unit"]]
        elif match["value"] is None:
            tolerance_kind, scale = ("slew_ns", 1.0) if kind == "slew" else ("capacitance_ff", 1.0)
        else:
            raise Unreadable(f"{label}: electrical item {name} has an unknown unit: {text}")
        if match["value"] is not None and int(match["count"]) > 0:
            excess = (float(match["value"]) - float(match["bar"])) * scale
        found[f"{kind} worst excess {mode} {corner}"] = (excess, 0.0, tolerance_kind, -1)

    for item in report["checks"]["clocks"]["items"]:
        name, text = item["name"], item["text"]
        if name.startswith("pending/"):
            continue
        parts = name.split("/")
        if parts[0] == "tree":
            if not TREE.match(text):
                raise Unreadable(f"{label}: clocks item {name} not understood: {text}")
            continue
        match = AT_MOST.match(text)
        if not match or parts[0] not in ("port_skew", "slew"):
            raise Unreadable(f"{label}: clocks item {name} not understood: {text}")
        if parts[0] == "slew":
            found[f"clock slew {' '.join(parts[1:])}"] = (float(match["value"]), float(match["bar"]), "clock_slew_ps", -1)
        else:
            found[f"port skew {' '.join(parts[1:])}"] = (float(match["value"]), float(match["bar"]), "skew_ns", -1)
    found["clock skew"] = (figure(report, "clock_skew_ns"), None, "skew_ns", -1)

    for item in report["checks"]["parasitics"]["items"]:
        match = UNANNOTATED.match(item["text"])
        if not match:
            raise Unreadable(f"{label}: parasitics item {item['name']} not understood: {item['text']}")
        found[f"nets without parasitics {item['name']}"] = (int(match["count"]), 0, "count", -1)

    for kind in ("setup WNS", "hold WNS", "slew pins over", "capacitance pins over", "fanout pins over", "port skew"):
        if not any(name.startswith(kind) for name in found):
            raise Unreadable(f"{label}: no {kind} figure")
    return found


def statuses(report):
    return {
        f"{check}:{item['name']}": item["status"]
        for check in CHECKS
        for item in report["checks"][check]["items"]
        if not item["name"].startswith("pending/")
    }


def meets(value, bar, better):
    if bar is None:
        return True
    return value >= bar if better > 0 else value <= bar


def compare(before, after):
    rows = []
    worse = []
    first = classes(before, "before")
    second = classes(after, "after")
    for name, (old, bar, kind, better) in first.items():
        if name not in second:
            raise Unreadable(f"after: no figure for {name}")
        new = second[name][0]
        tolerance = TOLERANCE[kind]
        loss = (old - new) * better
        if bar is None:
            bad = loss > tolerance
        else:
            bad = not meets(new, bar, better) and (meets(old, bar, better) or loss > tolerance)
        rows.append((name, old, new, tolerance, "WORSE" if bad else "ok"))
        if bad:
            worse.append(name)
    old_status = statuses(before)
    new_status = statuses(after)
    for name, status in old_status.items():
        if name not in new_status:
            raise Unreadable(f"after: no item {name}")
        if status == "pass" and new_status[name] != "pass":
            rows.append((name, status, new_status[name], 0, "WORSE"))
            worse.append(name)
    return rows, worse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="report.json of sign-off's run on the layout before the ECO")
    parser.add_argument("after", help="report.json of sign-off's run on the ECO's layout")
    parser.add_argument("--report", help="table of every class, written here too")
    arguments = parser.parse_args()

    try:
        with open(arguments.before, encoding="utf-8") as handle:
            before = json.load(handle)
        with open(arguments.after, encoding="utf-8") as handle:
            after = json.load(handle)
        rows, worse = compare(before, after)
    except (OSError, ValueError, KeyError, TypeError, AttributeError, Unreadable) as error:
        print(f"eco compare: cannot judge ({type(error).__name__}: {error})")
        sys.exit(2)

    lines = [f"{'class':48} {'before':>12} {'after':>12} {'tolerance':>10}  verdict"]
    for name, old, new, tolerance, verdict in rows:
        if isinstance(old, float):
            lines.append(f"{name:48} {old:12.4f} {new:12.4f} {tolerance:10.3f}  {verdict}")
        else:
            lines.append(f"{name:48} {old!s:>12} {new!s:>12} {tolerance!s:>10}  {verdict}")
    if worse:
        lines.append(f"eco compare: FAIL, {len(worse)} of {len(rows)} classes worse: {', '.join(worse)}")
    else:
        lines.append(f"eco compare: PASS, none of {len(rows)} classes worse")
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w", encoding="utf-8") as handle:
            handle.write(text + "\n")
    sys.exit(1 if worse else 0)


if __name__ == "__main__":
    main()
