"""Cell kinds of the control units' logic in a flat ftm_engine netlist.

Usage: python3 scripts/control_cell_kinds.py NETLIST.v
"""

import collections
import re
import sys

UNITS = [
    ("measurement control", ["u_measurement_control"]),
    ("offset sequencer", ["u_offset_sequencer"]),
    ("FFT sequencer", ["u_fft_sequencer"]),
    ("result formatter", ["u_result_formatter"]),
    ("ring and crossings", ["u_ring_node", "u_control_registers", "u_config_crossing", "u_status_crossing"]),
]

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FAMILY = re.compile(r"^(\w+?)x(\d+p\d+|p\d+|\d+)f?_ASAP7_75t_(R|L|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NUMBERED = re.compile(r"^_\d+_$")

# Name classes of scripts/cell_classes.tcl
CLOCK_TREE = re.compile(r"^(clkbuf|clkload|clknet|cts|delaybuf|sram_branch_buffer_|sram_clock_buffer_)")
HOLD = re.compile(r"^(eco_)?hold[0-9]")
REPAIR = re.compile(r"^(place|wire|input|output|rebuffer|split|max_length|load_slew|repair|gate_clone|eco|"
                    r"clipping_buffer)[0-9_]")

# Families that a metal-only fix builds from the planned group's cells, by the group's kind
SPARE_CLASSES = [
    ("NAND", re.compile(r"^NAND\d$")),
    ("NOR", re.compile(r"^NOR\d$")),
    ("INV", re.compile(r"^INV$")),
    ("AOI", re.compile(r"^(AOI\d+|A2O1A1I)$")),
    ("OAI", re.compile(r"^(OAI\d+|O2A1O1I)$")),
    ("XOR, XNOR", re.compile(r"^X(N)?OR\d$")),
    ("BUF", re.compile(r"^(BUF|HB\d)$")),
    ("AND, OR", re.compile(r"^(AND|OR)\d$")),
    ("AO, OA", re.compile(r"^(AO|OA)\d+$")),
    ("MAJ, adders", re.compile(r"^(MAJ|MAJI|HA|FA)$")),
]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    """Ports, cells with their pin nets, and assign aliases of the first module."""
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError("can't read %s: %s" % (path, error))
    words = tokens(text)
    if "module" not in words:
        raise NetlistError("%s has no module" % path)
    position = words.index("module")
    end = words.index(";", position)
    ports = {}
    cells = {}
    aliases = []
    index = end + 1

    def statement():
        nonlocal index
        try:
            stop = words.index(";", index)
        except ValueError:
            raise NetlistError("%s ends inside a statement" % path)
        part = words[index:stop]
        index = stop + 1
        return part

    def reference(part, where):
        if len(part) == 1 and re.match(r"^\d+'", part[0]):
            return None
        if len(part) == 1:
            return plain(part[0])
        if len(part) == 4 and part[1] == "[" and part[3] == "]" and part[2].isdigit():
            return "%s[%s]" % (plain(part[0]), part[2])
        raise NetlistError("%s: can't read the net %s of %s" % (path, " ".join(part), where))

    while index < len(words):
        keyword = words[index]
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            part = statement()[1:]
            low = high = None
            if part and part[0] == "[":
                if len(part) < 5 or part[2] != ":" or part[4] != "]":
                    raise NetlistError("%s: can't read the range of %s" % (path, " ".join(part)))
                high, low = int(part[1]), int(part[3])
                part = part[5:]
            names = [plain(word) for word in part if word != ","]
            if keyword != "wire":
                for name in names:
                    if low is None:
                        ports[name] = keyword
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports["%s[%d]" % (name, bit)] = keyword
            continue
        if keyword == "assign":
            part = statement()[1:]
            if "=" not in part:
                raise NetlistError("%s: can't read assign %s" % (path, " ".join(part)))
            split = part.index("=")
            target = reference(part[:split], "an assign")
            source = reference(part[split + 1:], "an assign")
            if target is not None and source is not None:
                aliases.append((target, source))
            continue
        part = statement()
        if len(part) < 4 or part[2] != "(" or part[-1] != ")":
            raise NetlistError("%s: can't read the statement %s" % (path, " ".join(part[:12])))
        master, name = part[0], plain(part[1])
        connections = {}
        body = part[3:-1]
        at = 0
        while at < len(body):
            if body[at] == ",":
                at += 1
                continue
            if body[at] != "." or at + 2 >= len(body) or body[at + 2] != "(":
                raise NetlistError("%s: can't read the pins of %s" % (path, name))
            pin = body[at + 1]
            depth = 0
            close = at + 2
            while True:
                if body[close] == "(":
                    depth += 1
                elif body[close] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                close += 1
                if close >= len(body):
                    raise NetlistError("%s: unbalanced pins of %s" % (path, name))
            net = body[at + 3:close]
            at = close + 1
            if not net:
                continue
            if STANDARD.search(master):
                connections[pin] = reference(net, "%s/%s" % (name, pin))
            else:
                connections[pin] = None
        if name in cells:
            raise NetlistError("%s: two cells named %s" % (path, name))
        cells[name] = (master, connections)
    else:
        raise NetlistError("%s has no endmodule" % path)
    if not cells:
        raise NetlistError("%s has no cells" % path)
    return ports, cells, aliases


def family(master):
    match = FAMILY.match(master)
    if not match:
        raise NetlistError("no size in the master %s" % master)
    return match.group(1)


def build(ports, cells, aliases):
    """Driver of each net and the cells each net reaches, with assign aliases folded in."""
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for target, source in aliases:
        parent[find(target)] = find(source)
    drivers = {}
    for name, (master, connections) in cells.items():
        if not STANDARD.search(master):
            continue
        for pin, net in list(connections.items()):
            if net is None:
                continue
            net = find(net)
            connections[pin] = net
            if pin in OUTPUT_PINS:
                if net in drivers:
                    raise NetlistError("%s has two drivers, %s and %s" % (net, drivers[net], name))
                drivers[net] = name
    inputs = {find(port) for port, direction in ports.items() if direction == "input"}
    return drivers, inputs


def unit_of_prefix():
    return {prefix: unit for unit, prefixes in UNITS for prefix in prefixes}


def fan_in(start, cells, drivers, inputs):
    """Gates behind the data pins of registers, up to registers, ports, ties and macros."""
    gates = set()
    seen = set()
    stack = []
    for name in start:
        stack.extend(net for pin, net in cells[name][1].items() if pin not in OUTPUT_PINS and pin != "CLK" and net)
    while stack:
        net = stack.pop()
        if net in seen or net in inputs:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        master = cells[driver][0]
        if SEQUENTIAL.match(master) or master.startswith("TIE"):
            continue
        gates.add(driver)
        stack.extend(net for pin, net in cells[driver][1].items() if pin not in OUTPUT_PINS and net)
    return gates


def register_support(name, cells, drivers, inputs, named_unit):
    """Units of the named registers in front of a register's D pin."""
    votes = collections.Counter()
    seen = set()
    stack = [cells[name][1].get("D")]
    while stack:
        net = stack.pop()
        if net is None or net in seen or net in inputs:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        master = cells[driver][0]
        if SEQUENTIAL.match(master):
            if driver in named_unit:
                votes[named_unit[driver]] += 1
            continue
        stack.extend(net for pin, net in cells[driver][1].items() if pin not in OUTPUT_PINS and net)
    return votes


def excluded(name):
    return CLOCK_TREE.match(name) or HOLD.match(name) or REPAIR.match(name)


def table(title, registers, gates, cells):
    kinds = collections.Counter(family(cells[name][0]) for name in gates if not excluded(name))
    flops = collections.Counter(family(cells[name][0]) for name in registers)
    total = sum(kinds.values()) + sum(flops.values())
    lines = ["%s: %d registers, %d gates" % (title, sum(flops.values()), sum(kinds.values())),
             "  %-10s %7s %7s" % ("kind", "cells", "share")]
    for kind, count in sorted(flops.items(), key=lambda item: (-item[1], item[0])) + \
            sorted(kinds.items(), key=lambda item: (-item[1], item[0])):
        lines.append("  %-10s %7d %6.1f%%" % (kind, count, 100.0 * count / total))
    return lines, kinds, flops


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__.strip())
    path = sys.argv[1]
    try:
        ports, cells, aliases = read_netlist(path)
        drivers, inputs = build(ports, cells, aliases)
        for name, (master, _) in cells.items():
            if STANDARD.search(master) and not PHYSICAL.match(master):
                family(master)
    except NetlistError as error:
        raise SystemExit("control_cell_kinds: FAIL, %s" % error)

    prefixes = unit_of_prefix()
    registers = {name for name, (master, _) in cells.items() if SEQUENTIAL.match(master)}
    named_unit = {}
    for name in registers:
        if "." in name:
            named_unit[name] = name.split(".")[0]

    # Registers that synthesis numbered (the kept copies) go to the instance whose named registers
    # feed most of their D input.
    numbered = {}
    for name in sorted(registers):
        if name in named_unit:
            continue
        if not NUMBERED.match(name):
            print("control_cell_kinds: register %s (%s) has neither a hierarchical name nor a number"
                  % (name, cells[name][0]))
            continue
        votes = register_support(name, cells, drivers, inputs, named_unit)
        if votes:
            numbered[name] = min(votes, key=lambda prefix: (-votes[prefix], prefix))

    unit_registers = collections.defaultdict(set)
    prefix_registers = collections.Counter()
    for name, prefix in list(named_unit.items()) + list(numbered.items()):
        prefix_registers[prefix] += 1
        if prefix in prefixes:
            unit_registers[prefixes[prefix]].add(name)
    missing = [prefix for prefix in prefixes if not prefix_registers[prefix]]
    if missing:
        raise SystemExit("control_cell_kinds: FAIL, no registers in %s" % ", ".join(missing))

    print("control_cell_kinds: %s, %d cells, %d registers, %d of them numbered (%d placed by the units "
          "of the registers in front of them, %d in control units)"
          % (path, len(cells), len(registers), sum(1 for name in registers if NUMBERED.match(name)),
             len(numbered), sum(1 for prefix in numbered.values() if prefix in prefixes)))

    cones = {}
    for unit, _ in UNITS:
        cones[unit] = fan_in(unit_registers[unit], cells, drivers, inputs)
        lines, _, _ = table(unit, unit_registers[unit], cones[unit], cells)
        print()
        print("\n".join(lines))

    owners = collections.Counter()
    for unit, _ in UNITS:
        owners.update(cones[unit])
    all_gates = set(owners)
    all_registers = set().union(*unit_registers.values())
    lines, kinds, flops = table("control logic", all_registers, all_gates, cells)
    shared = sum(1 for name, count in owners.items() if count > 1 and not excluded(name))
    skipped = sum(1 for name in all_gates if excluded(name))
    print()
    print("\n".join(lines))
    print("A gate in the cones of several units counts in each of their tables and once in the control "
          "logic's (%d such gates). %d clock-tree, hold and repair buffers in the cones are left out."
          % (shared, skipped))

    gates = sum(kinds.values())
    classes = collections.Counter()
    for kind, count in kinds.items():
        for label, pattern in SPARE_CLASSES:
            if pattern.match(kind):
                classes[label] += count
                break
        else:
            classes["other"] += count
    print()
    print("control gates by spare class: %d gates" % gates)
    print("  %-12s %7s %7s" % ("class", "gates", "share"))
    for label in [label for label, _ in SPARE_CLASSES] + ["other"]:
        if classes[label]:
            print("  %-12s %7d %6.1f%%" % (label, classes[label], 100.0 * classes[label] / gates))
    inverting = sum(classes[label] for label in ("NAND", "NOR", "INV", "AOI", "OAI", "XOR, XNOR"))
    print("  NAND, NOR, INV, AOI, OAI, XOR and XNOR together: %.1f%% of the control gates"
          % (100.0 * inverting / gates))


if __name__ == "__main__":
    main()
