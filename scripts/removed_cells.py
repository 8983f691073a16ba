"""Prints the cells that a functional ECO removed, from its eco.rpt, as a TOML list for [frozen] except.

Usage: python3 scripts/removed_cells.py ECO_REPORT
"""

import sys

if len(sys.argv) != 2:
    raise SystemExit(__doc__.strip())
text = open(sys.argv[1]).read()
start = text.find(" gates removed because they drove nothing\n")
end = text.find(" nets lose their wires", start)
if start < 0 or end < 0:
    raise SystemExit("removed_cells: %s has no list of removed gates" % sys.argv[1])
count = int(text[:start].split()[-1])
names = [line.split()[0] for line in text[start:end].splitlines()[1:-1] if len(line.split()) == 2]
if len(names) != count:
    raise SystemExit("removed_cells: %s lists %d removed gates, and its count says %d" % (sys.argv[1], len(names), count))

lines = [""]
for name in names:
    item = '"%s", ' % name
    if len(lines[-1]) + len(item) > 100:
        lines.append("")
    lines[-1] += item
print("except = [\n  " + "\n  ".join(line.rstrip() for line in lines).rstrip(",") + "\n]")
