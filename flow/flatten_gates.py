#!/usr/bin/env python3
"""Move nested clock gates of a mapped netlist onto their root clock."""

# Yosys gives each shared enable its own gate, also inside a domain that an RTL gate already
# clocks, so a register there sits behind two gates and their trees. Each nested gate here takes
# its parent's clock and the AND of both enables, which is the same gating for every edge.

import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
AND_CELL = "sg13g2_and2_1"

instance_pattern = re.compile(r"^(\s*)" + GATE_CELL + r"\s+(\S+)\s*\((.*?)\);", re.M | re.S)
port_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")


def main(path):
    with open(path) as handle:
        text = handle.read()

    gates = {}
    for match in instance_pattern.finditer(text):
        # an escaped name ends at white space, which stays with it
        ports = {name: value.strip() + (" " if value.strip().startswith("\\") else "")
                 for name, value in port_pattern.findall(match.group(3))}
        for pin in ("CLK", "GATE", "GCLK"):
            if pin not in ports:
                sys.exit(f"flatten_gates: {match.group(2)} has no {pin} connection")
        gates[match.group(2)] = {"ports": ports, "span": match.span(), "indent": match.group(1)}
    if not gates:
        sys.exit(f"flatten_gates: no {GATE_CELL} in {path}")

    driver = {gate["ports"]["GCLK"]: name for name, gate in gates.items()}

    # root clock and enable list of every gate, parents first
    resolved = {}

    def resolve(name, seen=()):
        if name in resolved:
            return resolved[name]
        if name in seen:
            sys.exit(f"flatten_gates: clock gates form a loop at {name}")
        ports = gates[name]["ports"]
        parent = driver.get(ports["CLK"])
        if parent is None:
            resolved[name] = (ports["CLK"], [ports["GATE"]])
        else:
            clock, enables = resolve(parent, seen + (name,))
            resolved[name] = (clock, enables + [ports["GATE"]])
        return resolved[name]

    for name in gates:
        resolve(name)

    nested = sorted(name for name, (clock, enables) in resolved.items() if len(enables) > 1)
    wires = []
    cells = []
    replacements = []
    for index, name in enumerate(nested):
        clock, enables = resolved[name]
        enable = enables[0]
        for step, term in enumerate(enables[1:]):
            net = f"nested_gate_enable_{index}_{step}"
            wires.append(f"  wire {net};\n")
            cells.append(f"  {AND_CELL} nested_gate_and_{index}_{step} (\n"
                         f"    .A({enable}),\n    .B({term}),\n    .X({net})\n  );\n")
            enable = net
        gate = gates[name]
        ports = dict(gate["ports"])
        ports["CLK"] = clock
        ports["GATE"] = enable
        body = ",\n".join(f"    .{pin}({value})" for pin, value in ports.items())
        replacements.append((gate["span"], f"{gate['indent']}{GATE_CELL} {name} (\n{body}\n  );"))

    for (start, end), new in sorted(replacements, reverse=True):
        text = text[:start] + new + text[end:]

    if cells:
        declarations = re.search(r"^  wire ", text, re.M)
        end = text.rfind("endmodule")
        if declarations is None or end < 0:
            sys.exit(f"flatten_gates: no wire declaration or endmodule in {path}")
        text = text[:end] + "".join(cells) + text[end:]
        text = text[:declarations.start()] + "".join(wires) + text[declarations.start():]

    with open(path, "w") as handle:
        handle.write(text)
    print(f"flatten_gates: {len(gates)} clock gates, {len(nested)} nested moved to their root clock "
          f"with {len(cells)} {AND_CELL}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: flatten_gates.py NETLIST")
    main(sys.argv[1])
