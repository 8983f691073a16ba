"""Draws a routed ftm_engine with a functional ECO's cells marked.

Usage: $PYTHON_EXE scripts/eco_picture.py DATABASE.odb CONES.tcl ECO_REPORT PICTURE.png [WIDTH]
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture  # noqa: E402


def main():
    if len(sys.argv) not in (5, 6):
        raise SystemExit(__doc__.strip())
    database, cones, report, picture = sys.argv[1:5]
    width = int(sys.argv[5]) if len(sys.argv) == 6 else 900

    text = open(cones).read()
    registers = set(re.findall(r"^\s*\{\{([^}]+)\} DFF", text, re.M))
    prefix = re.search(r"^set cone_cells \{\s*\{\{([A-Za-z]+)_", text, re.M)
    if not prefix:
        raise SystemExit("eco_picture: no cone gates in %s" % cones)
    prefix = prefix.group(1) + "_"
    gates = set(re.findall(r"^\s*\{\{(%s[^}]+)\} \w+_ASAP7_75t_" % prefix, text, re.M))
    swapped = set(re.findall(r"^\s+(\S+) \S+_ASAP7_75t_\w+ to \S+_ASAP7_75t_\w+$", open(report).read(), re.M))
    if not registers or not gates:
        raise SystemExit("eco_picture: no registers or gates in %s" % cones)

    path = unit_picture.dump(database)
    try:
        units, boxes, insts = unit_picture.read(path)
    finally:
        os.remove(path)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("eco")
    cells = layout.layer(1, 0)
    srams = layout.layer(2, 0)
    added = layout.layer(3, 0)
    changed = layout.layer(4, 0)
    outline = layout.layer(5, 0)
    die = boxes["die"]
    top.shapes(outline).insert(db.Region(db.Box(*die).enlarged(units // 4, units // 4)) - db.Region(db.Box(*die)))
    half = int(1.5 * units)
    counts = {"added": 0, "swapped": 0}
    for name, kind, _, box, _ in insts:
        box = db.Box(*box)
        if kind == "BLOCK":
            top.shapes(srams).insert(box)
            continue
        top.shapes(cells).insert(box)
        centre = box.center()
        marker = db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half)
        if name in registers or name.startswith(prefix):
            top.shapes(added).insert(marker)
            counts["added"] += 1
        elif name in swapped:
            top.shapes(changed).insert(marker)
            counts["swapped"] += 1
    if counts["added"] < len(registers) + len(gates):
        raise SystemExit("eco_picture: %d of the %d new cells found in %s"
                         % (counts["added"], len(registers) + len(gates), database))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, colour in ((1, 0xd8d8d8), (2, 0x808080), (4, 0x1f5fd0), (3, 0xe01010), (5, 0x000000)):
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@1" % number
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    area = top.bbox().enlarged(units, units)
    view.zoom_box(db.DBox(area.left * layout.dbu, area.bottom * layout.dbu, area.right * layout.dbu, area.top * layout.dbu))
    height = int(width * area.height() / area.width())
    view.save_image(picture, width, height)
    print("eco_picture: wrote %s, %d x %d, %d new cells in red, %d swapped cells in blue"
          % (picture, width, height, counts["added"], counts["swapped"]))


if __name__ == "__main__":
    main()
