import json
import os
import sys

import odb
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
design.readDb(os.environ["ODB"])
block = design.getBlock()
scale = block.getDbUnitsPerMicron()


def box(rect):
    return [rect.xMin() / scale, rect.yMin() / scale, rect.xMax() / scale, rect.yMax() / scale]


shapes = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "macros": [], "cells": [], "trunk": [], "tree": [],
          "spares": [], "spares_used": []}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        shapes["macros"].append([inst.getName()] + box(inst.getBBox()))
    elif master.getType() == "CORE" and not master.getName().startswith(("FILLER", "TAPCELL")):
        shapes["cells"].append(box(inst.getBBox()))

# spare cells, the ones that drive a net marked apart
for inst in block.getInsts():
    if not inst.getName().startswith("spare_") or inst.getMaster().getName().startswith("TIE"):
        continue
    used = any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms())
    shapes["spares_used" if used else "spares"].append(box(inst.getBBox()))

# clock wires: the trunk apart, every other clock net as the tree
for net in block.getNets():
    if net.getSigType() != "CLOCK" or net.getWire() is None:
        continue
    kind = "trunk" if net.getName() == "clk_root_net" else "tree"
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    points = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            points = []
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if points:
                shapes[kind].append([points[-1][0] / scale, points[-1][1] / scale, point[0] / scale, point[1] / scale])
            points.append(point[:2])
json.dump(shapes, open(os.environ["OUT"], "w"))
print(f"{len(shapes['macros'])} macros, {len(shapes['cells'])} cells, {len(shapes['trunk'])} trunk and {len(shapes['tree'])} tree segments, "
      f"{len(shapes['spares'])} unused and {len(shapes['spares_used'])} used spares")
