"""Spare cell groups in release 1.3's final database"""

import bisect
import math
import os
import re
import sys

import numpy
import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import wire_shapes  # noqa: E402

NEEDED = ("FTM_ODB_IN", "FTM_ODB_OUT", "FTM_GROUP", "FTM_REPORT", "FTM_PITCH", "FTM_REACH")


def fail(text):
    raise SystemExit("spares: " + text)


def report(text):
    with open(os.environ["FTM_REPORT"], "a") as handle:
        handle.write(text + "\n")
    print("spares: " + text, flush=True)


for name in NEEDED:
    if not os.environ.get(name):
        fail("%s is not set" % name)
for name in ("FTM_ODB_IN", "FTM_GROUP"):
    if not os.path.isfile(os.environ[name]):
        fail("%s can't be read" % os.environ[name])

# group mix
mix = []
for line in open(os.environ["FTM_GROUP"]):
    line = line.split("#")[0].split()
    if not line:
        continue
    if len(line) != 3 or not line[2].isdigit():
        fail("%s: can't read the line '%s'" % (os.environ["FTM_GROUP"], " ".join(line)))
    mix.append((line[0], line[1], int(line[2])))
kinds = [kind for kind, _, _ in mix]
for needed in ("tielo", "tiehi", "sdfh"):
    if needed not in kinds:
        fail("the group holds no %s" % needed)

# The session's own database reader crashes on this block, so odb reads it alone.
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["FTM_ODB_IN"])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
pitch = float(os.environ["FTM_PITCH"]) * units
reach = float(os.environ["FTM_REACH"]) * units
TRACK_COST = 4 * units

masters = {}
for kind, name, count in mix:
    master = db.findMaster(name)
    if master is None:
        fail("no master %s" % name)
    masters[kind] = master

# fill and decap out
removed = {}
for inst in list(block.getInsts()):
    match = re.match(r"(FILLER|DECAP)", inst.getMaster().getName())
    if match:
        removed[match.group(1)] = removed.get(match.group(1), 0) + 1
        odb.dbInst.destroy(inst)
report("fill and decap taken out: %s" % ", ".join("%d %s" % (count, kind) for kind, count in sorted(removed.items())))
if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
    fail("the database already holds spare cells")

# free sites
# A row's free stretches are what no cell, SRAM halo or channel blockage covers.
core = block.getCoreArea()
keep_out = []
for inst in block.getInsts():
    if inst.getMaster().getType() == "BLOCK":
        box = inst.getBBox()
        keep_out.append((box.xMin() - 1 * units, box.yMin() - 2 * units, box.xMax() + 1 * units, box.yMax() + 2 * units))
for blockage in block.getBlockages():
    box = blockage.getBBox()
    keep_out.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))

rows = []
for row in block.getRows():
    box = row.getBBox()
    site = row.getSite().getWidth()
    rows.append({"row": row, "x": box.xMin(), "y": box.yMin(), "top": box.yMax(), "site": site,
                 "end": box.xMax(), "orient": row.getOrient(), "taken": []})
rows.sort(key=lambda row: (row["y"], row["x"]))
half_row = (rows[0]["top"] - rows[0]["y"]) // 2
for row in rows:
    for left, bottom, right, top in keep_out:
        if bottom < row["top"] and top > row["y"]:
            row["taken"].append((left, right))
by_row = {}
for row in rows:
    by_row.setdefault(row["y"], []).append(row)
for inst in block.getInsts():
    if inst.getMaster().getType() == "BLOCK":
        continue
    box = inst.getBBox()
    for row in by_row.get(box.yMin(), []):
        if box.xMin() < row["end"] and box.xMax() > row["x"]:
            row["taken"].append((box.xMin(), box.xMax()))


# M2 above each site
# A spare's pins reach M2 by a via on the pin, and every M2 track above it that a held wire
# takes is lost to it. Spots are therefore chosen where few held M2 wires pass, counted in
# tracks of wire width over each site.
m2 = db.getTech().findLayer("M2")
track = m2.getWidth()
for row in rows:
    row["m2"] = numpy.zeros((row["end"] - row["x"]) // row["site"] + 1)
row_starts = sorted(by_row)
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial():
        continue
    for shape in wire_shapes.shapes(wire):
        if not isinstance(shape[0], str) or shape[0] != "M2":
            continue
        _, left, bottom, right, top = shape
        first = bisect.bisect_right(row_starts, bottom) - 1
        for row_y in row_starts[max(first, 0):]:
            if row_y >= top:
                break
            for row in by_row[row_y]:
                if right <= row["x"] or left >= row["end"]:
                    continue
                height = min(top, row["top"]) - max(bottom, row_y)
                if height <= 0:
                    continue
                low = max(left, row["x"]) - row["x"]
                high = min(right, row["end"]) - row["x"]
                row["m2"][low // row["site"]:-(-high // row["site"])] += height / track


def m2_peak(row, start, width):
    sites = row["m2"][(start - row["x"]) // row["site"]:(start + width - row["x"]) // row["site"]]
    return float(sites.max()) if len(sites) else 0.0


def m2_tracks(row, start, width):
    sites = row["m2"][(start - row["x"]) // row["site"]:(start + width - row["x"]) // row["site"]]
    return float(sites.mean()) if len(sites) else 0.0


def free_stretches(row, low, high):
    """Free site-aligned stretches of a row inside [low, high)."""
    low = max(low, row["x"])
    high = min(high, row["end"])
    taken = sorted(row["taken"])
    stretches = []
    x = low
    for left, right in taken:
        if right <= x:
            continue
        if left >= high:
            break
        if left > x:
            stretches.append((x, left))
        x = max(x, right)
    if x < high:
        stretches.append((x, high))
    aligned = []
    for left, right in stretches:
        start = row["x"] + math.ceil((left - row["x"]) / row["site"]) * row["site"]
        stop = row["x"] + math.floor((right - row["x"]) / row["site"]) * row["site"]
        if stop > start:
            aligned.append((start, stop))
    return aligned


# group places
# Each cell takes the free spot nearest the group's point in the nearest row or the one next to
# it, widest cell first, in a window that widens until the whole group fits.
def pack(x, y):
    cells = []
    for kind, _, count in mix:
        for number in range(1, count + 1):
            cells.append((kind, number, masters[kind].getWidth()))
    cells.sort(key=lambda cell: -cell[2])
    nearest = sorted({row["y"] for row in rows}, key=lambda row_y: abs(row_y + half_row - y))[:3]
    for limit, window in [(limit, window) for limit in (0, 1, 2, 3, 5, 100) for window in (3, 5, 8, 12, 16)]:
        for pair in ((nearest[0], nearest[1]), (nearest[0], nearest[2])):
            spots = []
            taken = {row_y: [] for row_y in pair}
            for kind, number, width in cells:
                best = None
                for row_y in pair:
                    for row in by_row[row_y]:
                        for left, right in free_stretches(row, x - window * units, x + window * units):
                            for spot in candidate_spots(row, left, right, width, x, taken[row_y]):
                                if m2_peak(row, spot, width) > limit:
                                    continue
                                cost = (abs(spot + width / 2 - x) + abs(row_y + half_row - y)
                                        + TRACK_COST * m2_tracks(row, spot, width))
                                if best is None or cost < best[0]:
                                    best = (cost, row, spot)
                if best is None:
                    break
                _, row, spot = best
                taken[row["y"]].append((spot, spot + width))
                spots.append((kind, number, row, spot))
            if len(spots) == len(cells):
                return spots, window, limit
    return None, None, None


def candidate_spots(row, left, right, width, x, taken):
    """Site-aligned starts inside a free stretch that miss cells already packed."""
    site = row["site"]
    if right - width < left:
        return []
    return [start for start in range(left, right - width + 1, site)
            if all(start + width <= low or start >= high for low, high in taken)]


# grid points over the north band and the east strip
sram_top = max(box[3] for box in keep_out if box[1] <= core.yMin() + 2 * units)
sram_east = max(box[2] for box in keep_out if box[1] <= core.yMin() + 2 * units)
regions = [("north band", core.xMin(), sram_top, core.xMax(), core.yMax()),
           ("east strip", sram_east, core.yMin(), core.xMax(), sram_top)]
points = []
for label, left, bottom, right, top in regions:
    columns = math.ceil((right - left) / pitch)
    lines = math.ceil((top - bottom) / pitch)
    for line in range(lines):
        for column in range(columns):
            points.append((left + (column + 0.5) * (right - left) / columns,
                           bottom + (line + 0.5) * (top - bottom) / lines, label))
    report("%s: %d by %d grid points, %.1f by %.1f um apart" % (label, columns, lines,
           (right - left) / columns / units, (top - bottom) / lines / units))

# logic cells, which the groups must reach
LOGIC_OUT = re.compile(r"^(TAPCELL|TAP_|PHY_EDGE_ROW|FILLER|DECAP|clkbuf|clkload|clknet|cts|delaybuf|"
                       r"sram_branch_buffer_|sram_clock_buffer_|(eco_)?hold[0-9]|spare_|"
                       r"(place|wire|input|output|rebuffer|split|max_length|load_slew|repair|gate_clone|eco|"
                       r"clipping_buffer)[0-9_])")
logic = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "BLOCK" or master.getName().startswith(("TIE", "TAPCELL")) or LOGIC_OUT.match(inst.getName()):
        continue
    box = inst.getBBox()
    logic.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2, inst.getName()))


def distance(x, y, box):
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return math.hypot(dx, dy)


groups = []


def place_group(x, y, label):
    spots, window, limit = pack(x, y)
    if spots is None:
        fail("no room for a group near (%.1f, %.1f) um" % (x / units, y / units))
    row_key = int((y - core.yMin()) / (10 * units))
    column_key = int((x - core.xMin()) / (10 * units))
    names = {group["name"] for group in groups}
    while "g%02d_%02d" % (row_key, column_key) in names:
        column_key += 1
    name = "g%02d_%02d" % (row_key, column_key)
    cells = {}
    tracks = max(m2_peak(row, spot, masters[kind].getWidth()) for kind, number, row, spot in spots)
    for kind, number, row, spot in spots:
        inst = odb.dbInst.create(block, masters[kind], "spare_%s_%s_%d" % (name, kind, number))
        inst.setOrient(row["orient"])
        inst.setLocation(spot, row["y"])
        inst.setPlacementStatus("PLACED")
        row["taken"].append((spot, spot + masters[kind].getWidth()))
        cells[(kind, number)] = inst
    boxes = [inst.getBBox() for inst in cells.values()]
    box = (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes),
           max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))
    groups.append({"name": name, "x": x, "y": y, "label": label, "cells": cells, "box": box, "window": window,
                   "rows": len({b.yMin() for b in boxes}), "tracks": tracks})


for x, y, label in points:
    place_group(x, y, label)

# Groups are added where a logic cell is still out of reach, at that cell. Cells that the
# placer left in a channel are out of every group's reach, because groups keep out of the
# channels, and they are only counted.
def in_channel(x, y):
    return any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in channels)


channels = [(box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in (b.getBBox() for b in block.getBlockages())]
inside = [cell for cell in logic if in_channel(cell[0], cell[1])]
logic = [cell for cell in logic if not in_channel(cell[0], cell[1])]
added = 0
while True:
    far = [(x, y, name) for x, y, name in logic
           if min(distance(x, y, group["box"]) for group in groups) > reach - 1 * units]
    if not far:
        break
    if added == 20:
        fail("%d logic cells out of reach after 20 added groups, such as %s" % (len(far), far[0][2]))
    x, y, name = far[0]
    # A cell beside an SRAM's halo gets its group on the nearest edge of the band or the strip.
    if x < sram_east and y < sram_top:
        x, y = (x, sram_top + 2 * units) if sram_top - y < sram_east - x else (sram_east + 2 * units, y)
    place_group(x, y, "added for %s" % name)
    added += 1
worst = max(min(distance(x, y, group["box"]) for group in groups) for x, y, _ in logic)
report("%d groups, %d of them added where the grid left a logic cell out of reach; "
       "%d logic cells outside the channels, the farthest %.1f um from a group" % (
           len(groups), added, len(logic), worst / units))
if inside:
    worst = max(min(distance(x, y, group["box"]) for group in groups) for x, y, _ in inside)
    report("%d logic cells lie in the channels, out of reach, the farthest %.1f um from a group" % (
        len(inside), worst / units))

# ties
# NAND, AOI, buffer, inverter, hold and XNOR inputs go low, NOR and OAI inputs high, so that each
# gate sits at a steady output and both tie cells carry loads.
HIGH = {"nor2", "oai21"}
for group in groups:
    cells = group["cells"]
    low = odb.dbNet.create(block, "spare_%s_low" % group["name"])
    high = odb.dbNet.create(block, "spare_%s_high" % group["name"])
    cells[("tielo", 1)].findITerm("L").connect(low)
    cells[("tiehi", 1)].findITerm("H").connect(high)
    for (kind, _), inst in cells.items():
        if kind in ("tielo", "tiehi"):
            continue
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getIoType() != "INPUT" or mterm.getSigType() != "SIGNAL":
                continue
            if kind == "sdfh" and mterm.getName() != "D":
                continue
            iterm.connect(high if kind in HIGH else low)
supplies = {net.getName(): net for net in block.getNets() if str(net.getSigType()) in ("POWER", "GROUND")}
for group in groups:
    for inst in group["cells"].values():
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                name = iterm.getMTerm().getName()
                if name not in supplies:
                    fail("no supply net %s for %s" % (name, inst.getName()))
                iterm.connect(supplies[name])

# clock and scan of the spare flops
# A group among the ring's registers takes a ring_clk flop: one where at least a quarter of the
# registers within reach are on ring_clk. Every other group takes a clk flop. The flop goes on the
# leaf of the nearest register of its clock whose clock is not gated, and into that register's
# chain just ahead of it.
def clock_root(net):
    gated = False
    for _ in range(40):
        if net.getBTerms():
            return net.getBTerms()[0].getName(), gated
        driver = net.getFirstOutput()
        if driver is None:
            return None, gated
        inst = driver.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            gated = True
            input_net = inst.findITerm("CLK").getNet()
        else:
            inputs = [iterm.getNet() for iterm in inst.getITerms()
                      if iterm.isInputSignal() and iterm.getNet() is not None]
            input_net = inputs[0] if len(inputs) == 1 else None
        if input_net is None:
            return None, gated
        net = input_net
    return None, gated


roots = {}
registers = []
for inst in block.getInsts():
    if inst.getName().startswith("spare_") or not inst.getMaster().getName().startswith("SDFH"):
        continue
    clock = inst.findITerm("CLK").getNet()
    if clock is None or inst.findITerm("SI").getNet() is None:
        continue
    if clock.getName() not in roots:
        roots[clock.getName()] = clock_root(clock)
    root, gated = roots[clock.getName()]
    if root is None:
        fail("the clock of %s can't be traced to a port" % inst.getName())
    x, y = inst.getLocation()
    registers.append((inst, root, gated, x, y))

report("\nSpare flops: clock, leaf, and the register they now precede in its chain")
touched = {}
for group in groups:
    flop = group["cells"][("sdfh", 1)]
    x, y = flop.getLocation()
    near = [entry[1] for entry in registers if math.hypot(entry[3] - x, entry[4] - y) <= reach]
    root = "ring_clk" if near and 4 * near.count("ring_clk") >= len(near) else "clk"
    candidates = [entry for entry in registers if entry[1] == root and not entry[2]]
    if not candidates:
        fail("no register on an ungated leaf of %s" % root)
    # The nearest register within 25 um whose SI net feeds nothing else, so that the split link
    # reroutes no functional net; else, within 12 um, the one whose SI net has the fewest pins.
    # On release 1.2 and 1.3 the held route's only lasting markers lay on rerouted QN nets that
    # also fed logic (seven pins, and three pins on the first ECO build).
    private = [entry for entry in candidates if abs(entry[3] - x) + abs(entry[4] - y) <= 25 * units
               and len(entry[0].findITerm("SI").getNet().getITerms()) == 2]
    close = [entry for entry in candidates if abs(entry[3] - x) + abs(entry[4] - y) <= 12 * units]
    if private:
        neighbour = min(private, key=lambda entry: abs(entry[3] - x) + abs(entry[4] - y))[0]
    elif close:
        neighbour = min(close, key=lambda entry: (len(entry[0].findITerm("SI").getNet().getITerms()),
                                                  abs(entry[3] - x) + abs(entry[4] - y)))[0]
    else:
        neighbour = min(candidates, key=lambda entry: abs(entry[3] - x) + abs(entry[4] - y))[0]
    leaf = neighbour.findITerm("CLK").getNet()
    flop.findITerm("CLK").connect(leaf)
    touched[leaf.getName()] = "clock leaf"
    enable = neighbour.findITerm("SE").getNet()
    flop.findITerm("SE").connect(enable)
    touched[enable.getName()] = "scan enable"
    scan_in = neighbour.findITerm("SI")
    chain = scan_in.getNet()
    flop.findITerm("SI").connect(chain)
    touched[chain.getName()] = "scan link"
    scan_in.disconnect()
    link = odb.dbNet.create(block, "spare_%s_scan" % group["name"])
    flop.findITerm("QN").connect(link)
    scan_in.connect(link)
    group["clock"] = root
    nx, ny = neighbour.getLocation()
    report("  %-26s %-9s %-40s %s, %.1f um away, SI net of %d pins" % (
        flop.getName(), root, leaf.getName(), neighbour.getName(), (abs(nx - x) + abs(ny - y)) / units,
        len(chain.getITerms()) - 1))

# Spares are dont_touch once wired, so that repair leaves them alone.
for group in groups:
    for inst in group["cells"].values():
        inst.setDoNotTouch(True)

# wires of the changed nets
# The held route routes every net without wires and holds all the rest.
for name in touched:
    wire = block.findNet(name).getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)

report("\nGroups: grid point, rows, window and box in um, and the most held M2 tracks over a site of a cell")
for group in groups:
    box = group["box"]
    report("  %s  %-10s (%6.1f, %6.1f)  %d rows, %2d um window, box %4.1f by %.1f, %.1f M2 tracks  %s" % (
        group["name"], group["clock"], group["x"] / units, group["y"] / units, group["rows"], group["window"],
        (box[2] - box[0]) / units, (box[3] - box[1]) / units, group["tracks"], group["label"]))
kinds_touched = {}
for kind in touched.values():
    kinds_touched[kind] = kinds_touched.get(kind, 0) + 1
cells = sum(len(group["cells"]) for group in groups)
area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
           for group in groups for inst in group["cells"].values()) / units / units
report("\n%d spare cells in %d groups, %.1f um2; %d clk and %d ring_clk flops" % (
    cells, len(groups), area, sum(group["clock"] == "clk" for group in groups),
    sum(group["clock"] == "ring_clk" for group in groups)))
report("nets that lose their wires: %s; new nets: %d ties, %d scan links" % (
    ", ".join("%d %s" % (count, kind) for kind, count in sorted(kinds_touched.items())), 2 * len(groups), len(groups)))

odb.write_db(db, os.environ["FTM_ODB_OUT"])
