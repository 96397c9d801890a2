"""Placement picture: openroad -python scripts/placement_image.py DATABASE IMAGE"""
import os
import sys

import klayout.db as kdb
import klayout.lay as klay
import odb
from openroad import Design, Tech

database, image = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

layout = kdb.Layout()
layout.dbu = 1.0 / block.getDbUnitsPerMicron()
top = layout.create_cell("pimc")
styles = {
    "core": (0, 0x808080, 0x000000, 1),
    "blockage": (1, 0xd04040, 0xd04040, 9),
    "cells": (2, 0x3060c0, 0x3060c0, 0),
    "port_registers": (3, 0xff9900, 0xff9900, 0),
    "macros": (4, 0x404040, 0xa0a0a0, 0),
    "pins": (5, 0x00a000, 0x00a000, 0),
}
layers = {name: layout.layer(number, 0) for name, (number, *_rest) in styles.items()}


def add(name, box):
    top.shapes(layers[name]).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))


core = block.getCoreArea()
top.shapes(layers["core"]).insert(kdb.Box(core.xMin(), core.yMin(), core.xMax(), core.yMax()))
for blockage in block.getBlockages():
    add("blockage", blockage.getBBox())

port_registers = set()
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        box = pin.getBBox()
        add("pins", odb.Rect(box.xMin() - 4000, box.yMin() - 4000, box.xMax() + 4000, box.yMax() + 4000))
    if not name.startswith(("rx_", "rxc_", "tx_")) or bterm.getNet() is None:
        continue
    # through the port buffer to the register
    nets = [bterm.getNet()]
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().getName().startswith("sg13g2_buf"):
            nets += [other.getNet() for other in iterm.getInst().getITerms() if other.getNet() and other.getNet().getSigType() == "SIGNAL"]
    for net in nets:
        for iterm in net.getITerms():
            if iterm.getInst().getMaster().getName().startswith(("sg13g2_sdf", "sg13g2_df")):
                port_registers.add(iterm.getInst().getName())

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        add("macros", inst.getBBox())
    elif inst.getName() in port_registers:
        add("port_registers", inst.getBBox())
    elif not master.getName().startswith("sg13g2_fill"):
        add("cells", inst.getBBox())

path = image + ".gds"
layout.write(path)
view = klay.LayoutView()
view.load_layout(path, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for name, (number, frame, fill, pattern) in styles.items():
    properties = klay.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.frame_color = frame
    properties.fill_color = fill
    properties.dither_pattern = pattern if name != "core" else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image, 900, int(900 * block.getDieArea().dy() / block.getDieArea().dx()))
os.remove(path)
