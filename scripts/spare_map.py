"""Map of the spare cells in a database, one row a spare.

Usage: openroad -python scripts/spare_map.py DATABASE.odb OUT.csv
"""

import collections
import csv
import os
import re
import sys

from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
GROUP_FILE = os.path.join(ROOT, "eco", "spare_group.txt")
SPARE = re.compile(r"^spare_g(\d\d)_(\d\d)_([a-z0-9]+)_(\d+)$")
CLOCK_PORTS = ("clk", "ring_clk")
COLUMNS = ["name", "master", "x_um", "y_um", "orient", "group", "kind",
           "clock_net", "clock_domain", "se_net", "scan_in_from", "scan_out_to"]


def fail(text):
    sys.stdout.flush()
    print("spare_map: FAIL, " + text, file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)


def read_group(path):
    group = collections.OrderedDict()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail("can't read %s: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[2].isdigit() or int(fields[2]) < 1:
            fail("%s:%d is not KIND MASTER COUNT: %s" % (path, number, line))
        group[fields[0]] = (fields[1], int(fields[2]))
    if not group:
        fail("%s lists no cells" % path)
    return group


def plain(name):
    return name.replace("\\", "")


def clock_domain(net):
    """Clock port behind a net, through buffers, inverters and clock gates."""
    for _ in range(64):
        bterms = net.getBTerms()
        if bterms:
            return bterms[0].getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            pin = "CLK"
        elif master.startswith(("BUF", "INV")):
            pin = "A"
        else:
            return None
        iterm = inst.findITerm(pin)
        if iterm is None or iterm.getNet() is None:
            return None
        net = iterm.getNet()
    return None


def scan_in_from(iterm):
    net = iterm.getNet()
    if net is None:
        return None
    if net.getBTerms():
        return net.getBTerms()[0].getName()
    driver = net.getFirstOutput()
    return plain(driver.getInst().getName()) if driver is not None else None


def scan_out_to(iterm):
    net = iterm.getNet()
    if net is None:
        return None
    loads = [plain(other.getInst().getName()) for other in net.getITerms()
             if other.isInputSignal() and other.getInst().getName() != iterm.getInst().getName()]
    loads += [bterm.getName() for bterm in net.getBTerms()]
    return ";".join(sorted(loads)) if loads else None


def main():
    if len(sys.argv) != 3:
        fail("usage: openroad -python scripts/spare_map.py DATABASE.odb OUT.csv")
    database, output = sys.argv[1:3]
    if not os.path.isfile(database):
        fail("no database %s" % database)
    group_cells = read_group(GROUP_FILE)

    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    if block is None:
        fail("%s has no block" % database)
    units = block.getDbUnitsPerMicron()

    rows = []
    groups = collections.defaultdict(collections.Counter)
    for inst in block.getInsts():
        name = plain(inst.getName())
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match or match.group(3) not in group_cells:
            fail("%s is not named spare_gRR_CC_KIND_N with a kind of %s" % (name, GROUP_FILE))
        row_index, column_index, kind, number = match.groups()
        master = inst.getMaster().getName()
        if master != group_cells[kind][0]:
            fail("%s is a %s, where %s lists %s for %s" % (name, master, GROUP_FILE, group_cells[kind][0], kind))
        if not 1 <= int(number) <= group_cells[kind][1]:
            fail("%s counts past the %d %s cells of a group" % (name, group_cells[kind][1], kind))
        group = "g%s_%s" % (row_index, column_index)
        groups[group][kind] += 1

        x, y = inst.getLocation()
        row = {"name": name, "master": master, "x_um": "%.3f" % (x / units), "y_um": "%.3f" % (y / units),
               "orient": inst.getOrient(), "group": group, "kind": kind}
        if inst.getMaster().isSequential():
            clock = inst.findITerm("CLK")
            if clock is None or clock.getNet() is None:
                fail("%s has no clock net" % name)
            domain = clock_domain(clock.getNet())
            if domain not in CLOCK_PORTS:
                fail("the clock of %s (net %s) can't be traced to a clock port"
                     % (name, plain(clock.getNet().getName())))
            scan_enable = inst.findITerm("SE").getNet()
            scan_in = scan_in_from(inst.findITerm("SI"))
            scan_out = scan_out_to(inst.findITerm("QN"))
            if scan_enable is None or scan_in is None or scan_out is None:
                fail("%s is not in a scan chain (SE, SI or QN unconnected)" % name)
            row.update(clock_net=plain(clock.getNet().getName()), clock_domain=domain,
                       se_net=plain(scan_enable.getName()), scan_in_from=scan_in, scan_out_to=scan_out)
        rows.append(row)

    if not rows:
        fail("%s has no spare cells" % database)
    for group, kinds in sorted(groups.items()):
        for kind, (_, count) in group_cells.items():
            if kinds[kind] != count:
                fail("group %s has %d %s, where %s asks for %d"
                     % (group, kinds[kind], kind, GROUP_FILE, count))

    rows.sort(key=lambda row: (row["group"], list(group_cells).index(row["kind"]), row["name"]))
    with open(output, "w", newline="") as handle:
        handle.write("# Generated by scripts/spare_map.py from %s\n" % database)
        writer = csv.DictWriter(handle, COLUMNS, restval="-", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    domains = collections.Counter(row["clock_domain"] for row in rows if "clock_domain" in row)
    print("spare_map: wrote %s, %d spares in %d groups, flops on %s"
          % (output, len(rows), len(groups), ", ".join("%s %d" % item for item in sorted(domains.items())) or "none"))
    sys.stdout.flush()


main()
