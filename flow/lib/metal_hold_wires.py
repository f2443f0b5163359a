# ------------------------------------------------------------------
# metal_hold_wires.py
# Stage m2: every wire but the fix's made special
# ------------------------------------------------------------------

# The router keeps special wiring as it stands, so every routed net
# that the fix does not change becomes special, with its segments and
# vias as special boxes of the same shape. Only the fix's nets are then
# left for the router. Runs in OpenROAD's Python from a DEF, since the
# flow's database is not readable here, and hands a DEF on.

import os
import sys

import odb

kit = os.environ["FLOW_KIT"]
patched_def = os.environ["METAL_PATCH_DEF"]
route_list = os.environ["METAL_ROUTE_NETS"]
scratch = os.environ["METAL_SCRATCH_DEF"]

# ------------------------------------------------------------------
# Kit and patched layout
# ------------------------------------------------------------------

db = odb.dbDatabase.create()
lefs = sorted(os.listdir(os.path.join(kit, "lef")))
tech_lefs = [name for name in lefs if "tech" in name]
if len(tech_lefs) != 1:
    sys.exit(f"metal hold wires: expected one technology LEF in {kit}/lef, found {tech_lefs}")
odb.read_lef(db, os.path.join(kit, "lef", tech_lefs[0]))
for name in lefs:
    if name.endswith(".lef") and name not in tech_lefs:
        odb.read_lef(db, os.path.join(kit, "lef", name))
odb.read_def(db.getTech(), patched_def)
block = db.getChip().getBlock()

with open(route_list) as handle:
    routed = {line.split()[-1] for line in handle if line.strip() and not line.startswith("#")}
missing = [name for name in routed if block.findNet(name) is None]
if missing:
    sys.exit(f"metal hold wires: nets of the fix not in the layout: {missing[:5]}")

# ------------------------------------------------------------------
# Wires to special boxes
# ------------------------------------------------------------------

held_nets = 0
held_boxes = 0
left = []
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getName() in routed:
        if net.getWire() is not None:
            sys.exit(f"metal hold wires: net {net.getName()} of the fix still has a wire")
        left.append(net.getName())
        continue
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) + len(net.getBTerms()) > 1:
            sys.exit(f"metal hold wires: net {net.getName()} is neither routed nor one of the fix's")
        continue
    special = odb.dbSWire.create(net, "ROUTED")
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            piece = shape.shape
            if piece.isVia():
                x, y = shape.point.x(), shape.point.y()
                via = piece.getTechVia() or piece.getVia()
                if via is None:
                    sys.exit(f"metal hold wires: via of no kind on net {net.getName()}")
                odb.dbSBox.create(special, via, x, y, "NONE")
            else:
                odb.dbSBox.create(special, piece.getTechLayer(), piece.xMin(), piece.yMin(),
                                  piece.xMax(), piece.yMax(), "NONE")
            held_boxes += 1
    odb.dbWire.destroy(wire)
    net.setSpecial()
    held_nets += 1

print(f"metal hold wires: {held_nets} nets held as special with {held_boxes} boxes, {len(left)} left to route")
odb.write_def(block, scratch)
