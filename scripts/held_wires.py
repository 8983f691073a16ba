"""Fails if an ECO changed the wires of a net that none of its new cells touches.

Usage: openroad -python scripts/held_wires.py START.odb RESULT.odb
"""

import os
import sys
from collections import Counter

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
import wire_shapes  # noqa: E402


def fail(text):
    raise SystemExit("held_wires: " + text)


def load(path):
    if not os.path.isfile(path):
        fail("%s can't be read" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail("%s holds no block" % path)
    return db.getChip().getBlock()


def special_wiring(net):
    boxes = []
    for special in net.getSWires():
        for box in special.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                boxes.append(("via", via.getName()) + tuple(box.getViaXY()))
            else:
                boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                              str(box.getWireShapeType())))
    return sorted(boxes)


def wiring(net):
    wire = net.getWire()
    return (wire_shapes.codes(wire) if wire is not None else None, special_wiring(net))


if len(sys.argv) != 3:
    fail("usage: openroad -python scripts/held_wires.py START.odb RESULT.odb")
start = load(sys.argv[1])
result = load(sys.argv[2])

# New cells are those whose names the start lacks. Fill and decap come and go with the ECO, and
# carry no signal pin, so they never make a net's change allowed.
start_cells = {inst.getName() for inst in start.getInsts()}
new_cells = {inst.getName(): inst.getMaster().getName() for inst in result.getInsts()
             if inst.getName() not in start_cells and not inst.getMaster().getName().startswith(("FILLER", "DECAP"))}


def new_pins(net):
    return [iterm for iterm in net.getITerms() if iterm.getInst().getName() in new_cells]


def kind(net, pins):
    names = {iterm.getInst().getName() for iterm in pins}
    terms = {iterm.getMTerm().getName() for iterm in pins}
    if all(name.startswith("spare_") for name in names):
        if any(name.split("_")[-2].startswith("tie") for name in names):
            return "spare tie"
        if terms == {"CLK"}:
            return "clock leaf"
        if terms == {"SE"}:
            return "scan enable"
        if terms <= {"SI", "QN"}:
            return "scan link"
        return "spare, other pins"
    return "repair"


compared = 0
identical = 0
allowed = Counter()
changed = []
for net in start.getNets():
    name = net.getName()
    other = result.findNet(name)
    if net.getWire() is None and not list(net.getSWires()):
        continue
    compared += 1
    if other is None:
        changed.append((name, "net gone"))
        continue
    if wiring(net) == wiring(other):
        identical += 1
        continue
    pins = new_pins(other)
    if pins:
        allowed[kind(other, pins)] += 1
    else:
        changed.append((name, "wires differ"))

created = Counter()
for net in result.getNets():
    if start.findNet(net.getName()) is not None:
        continue
    pins = new_pins(net)
    if not pins and (net.getWire() is not None or list(net.getSWires())):
        changed.append((net.getName(), "new net with wires and no new cell"))
    elif pins:
        created[kind(net, pins)] += 1

print("held_wires: %d new cells, %d nets with wires compared, %d identical" % (len(new_cells), compared, identical))
for label, counts in (("changed, on a new cell", allowed), ("new, on a new cell", created)):
    for key, count in sorted(counts.items()):
        print("  %-24s %-20s %6d" % (label, key, count))
if compared == 0:
    fail("no routed net in %s" % sys.argv[1])
if changed:
    for name, reason in changed[:20]:
        print("  %-60s %s" % (name, reason))
    fail("%d nets that touch no new cell changed" % len(changed))
print("held_wires: every net that touches no new cell has the start's wires and vias")
