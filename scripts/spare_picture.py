"""Draws a placed ftm_engine with its spare groups marked by the clock of their flop.

Usage: $PYTHON_EXE scripts/spare_picture.py DATABASE.odb PICTURE.png [WIDTH] [MAP.csv]

Without a map, scripts/spare_map.py writes one first.
"""

import collections
import csv
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture  # noqa: E402

SPARE = re.compile(r"^spare_(g\d\d_\d\d)_")
COLOURS = [
    ("cells", 0xd8d8d8),
    ("srams", 0x808080),
    ("clk", 0x1f5fd0),
    ("ring_clk", 0xe01010),
    ("outline", 0x000000),
]


def read_map(path):
    domains = collections.defaultdict(set)
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(lines):
        if row.get("clock_domain", "-") != "-":
            domains[row["group"]].add(row["clock_domain"])
    if not domains:
        raise SystemExit("spare_picture: %s lists no spare flop" % path)
    return domains


def write_map(database):
    handle, path = tempfile.mkstemp(suffix=".csv")
    os.close(handle)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spare_map.py")
    result = subprocess.run(["openroad", "-python", "-no_splash", script, database, path],
                            capture_output=True, text=True)
    if result.returncode != 0:
        os.remove(path)
        raise SystemExit("spare_picture: spare_map failed\n" + result.stdout[-2000:] + result.stderr[-2000:])
    return path


def main():
    arguments = sys.argv[1:]
    map_path = None
    if arguments and arguments[-1].endswith(".csv"):
        map_path = arguments.pop()
    if len(arguments) not in (2, 3):
        raise SystemExit(__doc__.strip())
    database, picture = arguments[:2]
    width = int(arguments[2]) if len(arguments) == 3 else 900

    if map_path is None:
        generated = write_map(database)
        try:
            domains = read_map(generated)
        finally:
            os.remove(generated)
    else:
        domains = read_map(map_path)

    path = unit_picture.dump(database)
    try:
        units, boxes, insts = unit_picture.read(path)
    finally:
        os.remove(path)

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("spares")
    layers = {key: layout.layer(index + 1, 0) for index, (key, _) in enumerate(COLOURS)}
    die = boxes["die"]
    top.shapes(layers["outline"]).insert(
        db.Region(db.Box(*die).enlarged(units // 4, units // 4)) - db.Region(db.Box(*die)))

    group_boxes = {}
    for name, kind, _, box, _ in insts:
        box = db.Box(*box)
        if kind == "BLOCK":
            top.shapes(layers["srams"]).insert(box)
            continue
        top.shapes(layers["cells"]).insert(box)
        match = SPARE.match(name)
        if match:
            group = match.group(1)
            group_boxes[group] = group_boxes[group] + box if group in group_boxes else box

    # A group is drawn as its outline grown by 1.5 um, since one cell is a pixel or two wide.
    counts = collections.Counter()
    for group, box in group_boxes.items():
        if group not in domains:
            raise SystemExit("spare_picture: group %s has no flop in the map" % group)
        key = "ring_clk" if "ring_clk" in domains[group] else "clk"
        top.shapes(layers[key]).insert(box.enlarged(int(1.5 * units), int(1.5 * units)))
        counts[key] += 1
    missing = sorted(set(domains) - set(group_boxes))
    if missing:
        raise SystemExit("spare_picture: groups %s of the map are not in %s" % (", ".join(missing), database))

    # legend east of the die
    text = db.TextGenerator.default_generator()
    x = die[2] + 6 * units
    y = die[3] - 6 * units
    for key, label in (("clk", "clk groups"), ("ring_clk", "groups with a ring_clk flop")):
        top.shapes(layers[key]).insert(db.Box(x, y - 5 * units, x + 5 * units, y))
        glyphs = text.text("%s (%d)" % (label, counts[key]), layout.dbu, 4.5)
        top.shapes(layers["outline"]).insert(
            glyphs.transformed(db.Trans(x + 8 * units - glyphs.bbox().left, y - 5 * units - glyphs.bbox().bottom)))
        y -= 8 * units

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, (_, colour) in enumerate(COLOURS):
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@1" % (index + 1)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    area = top.bbox().enlarged(units, units)
    view.zoom_box(db.DBox(area.left * layout.dbu, area.bottom * layout.dbu, area.right * layout.dbu, area.top * layout.dbu))
    height = int(width * area.height() / area.width())
    view.save_image(picture, width, height)
    print("spare_picture: wrote %s, %d x %d, groups: %d on clk in blue, %d with a ring_clk flop in red"
          % (picture, width, height, counts["clk"], counts["ring_clk"]))


if __name__ == "__main__":
    main()
