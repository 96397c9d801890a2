"""Layout picture of the final database: openroad -python scripts/layout_image.py [DATABASE] [--out IMAGE] [--title TEXT]"""
import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as klay
import numpy
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database", nargs="?", default="build/flow/results/ihp-sg13g2/pimc/base/6_final.odb")
parser.add_argument("--out", default="runs/pimc_layout.png")
parser.add_argument("--title", default=None)
parser.add_argument("--bin", type=float, default=10.0, help="density bin in um")
parser.add_argument("--window", type=int, default=5, help="density average, in bins")
parser.add_argument("--width", type=int, default=1000)
args = parser.parse_args()

if not os.path.isfile(args.database):
    sys.exit(f"layout_image: no database at {args.database}")
tech = Tech()
design = Design(tech)
try:
    design.readDb(args.database)
except RuntimeError as error:
    sys.exit(f"layout_image: cannot read {args.database}: {error}")
block = design.getBlock()
if block is None:
    sys.exit(f"layout_image: {args.database} holds no block")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

# standard cells, fill and tap cells left out
macros = []
centres_x, centres_y, areas = [], [], []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.isFiller() or master.isEndCap() or master.getType() == "CORE_WELLTAP" or not inst.isPlaced():
        continue
    box = inst.getBBox()
    centres_x.append((box.xMin() + box.xMax()) / 2)
    centres_y.append((box.yMin() + box.yMax()) / 2)
    areas.append(box.getDX() * box.getDY())
if not areas:
    sys.exit(f"layout_image: {args.database} has no placed standard cells")

step = round(args.bin * dbu)
x_edges = numpy.arange(die.xMin(), die.xMax() + step, step)
y_edges = numpy.arange(die.yMin(), die.yMax() + step, step)
density, _, _ = numpy.histogram2d(centres_x, centres_y, bins=(x_edges, y_edges), weights=areas)
density /= step * step

# Fine bins alone give a checkerboard, so we average over a window of bins
window = args.window
padded = numpy.pad(density, window // 2)
smooth = sum(padded[i:i + density.shape[0], j:j + density.shape[1]] for i in range(window) for j in range(window)) / window ** 2

# styles: name, frame colour, fill colour, dither pattern (1 hollow), frame width in pixels
greys = [0xe4e4e4, 0xc4c4c4, 0xa0a0a0, 0x787878, 0x505050]
styles = [
    ("die", 0x000000, 0x000000, 1, 1),
    ("core", 0x909090, 0x909090, 1, 1),
    *[(f"density{level}", grey, grey, 0, 0) for level, grey in enumerate(greys)],
    ("macros", 0x7a5a1e, 0xf2ddb0, 0, 1),
    ("straps", 0xb4cce8, 0xb4cce8, 0, 0),
    ("tx", 0xd62728, 0xd62728, 0, 2),
    ("rx", 0x1f5fbf, 0x1f5fbf, 0, 2),
    ("rxc", 0x2ca02c, 0x2ca02c, 0, 2),
    ("s_axi", 0x9467bd, 0x9467bd, 0, 2),
    ("scan", 0xff8c00, 0xff8c00, 0, 2),
    ("clocks", 0x000000, 0x000000, 0, 2),
    ("resets", 0xe377c2, 0xe377c2, 0, 2),
    ("text", 0xffffff, 0xffffff, 1, 0),
]
# Texts take the view's text colour, while KLayout marks each text origin in its layer's frame colour,
# so the text layer's frame is white
layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell(block.getName())
layers = {name: layout.layer(number, 0) for number, (name, *_rest) in enumerate(styles)}


def box(name, x_min, y_min, x_max, y_max):
    top.shapes(layers[name]).insert(kdb.Box(round(x_min), round(y_min), round(x_max), round(y_max)))


def text(string, x, y, halign=kdb.HAlign.HAlignLeft):
    label = kdb.Text(string, kdb.Trans(round(x), round(y)))
    label.halign = halign
    label.valign = kdb.VAlign.VAlignCenter
    top.shapes(layers["text"]).insert(label)


box("die", die.xMin(), die.yMin(), die.xMax(), die.yMax())
box("core", core.xMin(), core.yMin(), core.xMax(), core.yMax())

# density map
levels = numpy.minimum((smooth * len(greys)).astype(int), len(greys) - 1)
x_edges = numpy.clip(x_edges, core.xMin(), core.xMax())
y_edges = numpy.clip(y_edges, core.yMin(), core.yMax())
for x_index, y_index in zip(*numpy.nonzero(smooth >= 0.02)):
    box(f"density{levels[x_index, y_index]}", x_edges[x_index], y_edges[y_index], x_edges[x_index + 1], y_edges[y_index + 1])

# macros
for inst in macros:
    bbox = inst.getBBox()
    box("macros", bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
    text(inst.getName(), (bbox.xMin() + bbox.xMax()) / 2, (bbox.yMin() + bbox.yMax()) / 2, kdb.HAlign.HAlignCenter)

# top straps of the block's own grid
straps = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        straps += [wire for swire in net.getSWires() for wire in swire.getWires()
                   if not wire.isVia() and wire.getWireShapeType() == "STRIPE"]
if straps:
    top_level = max(wire.getTechLayer().getRoutingLevel() for wire in straps)
    strap_layer = next(wire.getTechLayer().getName() for wire in straps if wire.getTechLayer().getRoutingLevel() == top_level)
    for wire in straps:
        if wire.getTechLayer().getRoutingLevel() == top_level:
            box("straps", wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax())

# pins, marked outward from their edge
groups = [("tx", ("tx_",)), ("rxc", ("rxc_",)), ("rx", ("rx_",)), ("s_axi", ("s_axi_",)),
          ("scan", ("scan_", "test_mode")), ("clocks", ("core_clk", "host_clk")), ("resets", ("core_rst_n", "host_rst_n"))]
reach = 25 * dbu
for bterm in block.getBTerms():
    group = next((name for name, prefixes in groups if bterm.getName().startswith(prefixes)), None)
    if group is None:
        continue
    for pin in bterm.getBPins():
        pin_box = pin.getBBox()
        x, y = (pin_box.xMin() + pin_box.xMax()) / 2, (pin_box.yMin() + pin_box.yMax()) / 2
        if pin_box.xMin() <= die.xMin():
            box(group, die.xMin() - reach, y, die.xMin(), y)
        elif pin_box.xMax() >= die.xMax():
            box(group, die.xMax(), y, die.xMax() + reach, y)
        elif pin_box.yMin() <= die.yMin():
            box(group, x, die.yMin() - reach, x, die.yMin())
        else:
            box(group, x, die.yMax(), x, die.yMax() + reach)

# legend
legend_x = die.xMax() + 80 * dbu
row = 58 * dbu
swatch = 40 * dbu
entries = [("die", "die"), ("core", "core"), ("macros", "SRAM macro")]
if straps:
    entries.append(("straps", f"{strap_layer} strap"))
entries += [(None, f"cell area, {args.bin * args.window:g} um average")]
shares = [f"{round(100 * level / len(greys))}%" for level in range(len(greys) + 1)]
entries += [(f"density{level}", f"{shares[level]} to {shares[level + 1]}") for level in range(len(greys) - 1)]
entries.append((f"density{len(greys) - 1}", f"{shares[-2]} and over"))
entries += [(None, "pins")]
entries += [("tx", "tx_"), ("rx", "rx_"), ("rxc", "rxc_"), ("s_axi", "s_axi_"), ("scan", "scan_, test_mode"),
            ("clocks", "core_clk, host_clk"), ("resets", "core_rst_n, host_rst_n")]
y = die.yMax() - row / 2
if args.title:
    text(args.title, legend_x, y)
    y -= 1.5 * row
for name, label in entries:
    if name is None:
        y -= row / 3
        text(label, legend_x, y)
        y -= row
        continue
    if name in ("die", "core"):
        box(name, legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2)
    elif name in dict(groups):
        box(name, legend_x, y, legend_x + swatch, y)
    else:
        box(name, legend_x, y - swatch / 3, legend_x + swatch, y + swatch / 3)
    text(label, legend_x + swatch + 20 * dbu, y)
    y -= row
legend_width = 640 * dbu

# drawing
view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.clear_layers()
for number, (name, frame, fill, pattern, width) in enumerate(styles):
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = 40 * dbu
frame = kdb.DBox(kdb.Box(die.xMin() - margin, die.yMin() - margin, die.xMax() + margin + legend_width, die.yMax() + margin)) * layout.dbu
height = round(args.width * frame.height() / frame.width())
view.zoom_box(frame)
if os.path.exists(args.out):
    os.remove(args.out)
view.save_image(args.out, args.width, height)
if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
    sys.exit(f"layout_image: {args.out} was not written")
print(f"layout_image: {args.out} from {args.database}, {len(areas)} cells, {len(macros)} macros")
