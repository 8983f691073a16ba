"""Cones of a functional ECO, from the patched netlist and the released block's.

Usage: netlist_cones.py PATCHED_NETLIST RELEASED_NETLIST RELEASED_SYNTHESIS OUTPUT_TCL [PREFIX]

RELEASED_SYNTHESIS is the synthesis netlist whose numbered registers the released block carries,
and PREFIX (clipping unless given) starts the names of the new gates and nets.
"""

import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    body = re.sub(r"\(\*.*?\*\)", "", module.group(3), flags=re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    cells = {}
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.M | re.S):
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if net:
                connections[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, connections)
    if re.search(r"^\s*assign\s", body, re.M):
        raise SystemExit("netlist_cones: %s has assign statements, which this reader does not follow" % path)
    return ports, cells


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def is_macro(master):
    return not master.endswith(("_R", "_L", "_SL"))


def driver_map(cells):
    drivers = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return drivers


def support(net, ports, cells, drivers):
    """Named registers and input ports in front of a net, through its logic."""
    found = set()
    seen = set()
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.add(net)
            continue
        if net not in drivers:
            found.add("undriven")
            continue
        master, connections = cells[drivers[net]]
        if is_register(master) or is_macro(master):
            found.add("numbered register" if re.match(r"^_\d+_$", drivers[net]) else drivers[net])
            continue
        stack.extend(net for pin, net in connections.items() if pin not in OUTPUT_PINS)
    return found


def main():
    patched_path, released_path, synthesis_path, output_path = sys.argv[1:5]
    prefix = sys.argv[5] if len(sys.argv) > 5 else "clipping"
    ports, cells = read_netlist(patched_path)
    _, released = read_netlist(released_path)
    _, synthesised = read_netlist(synthesis_path)

    # Registers that Yosys numbers instead of naming (those kept apart by a keep attribute) take
    # other numbers in the patched netlist. They are paired in order, and each pair's D input must
    # come from the same named registers and ports in both syntheses, or the pairing is refused.
    numbered = re.compile(r"^_\d+_$")
    patched_numbered = sorted((name for name, (master, _) in cells.items()
                               if is_register(master) and numbered.match(name)
                               and not (name in released and is_register(released[name][0]))),
                              key=lambda name: int(name.strip("_")))
    released_numbered = sorted((name for name, (master, _) in released.items()
                                if is_register(master) and numbered.match(name)
                                and not (name in cells and is_register(cells[name][0]))),
                               key=lambda name: int(name.strip("_")))
    if len(patched_numbered) != len(released_numbered):
        raise SystemExit("netlist_cones: %d numbered registers are new and %d are gone, so they can't be paired"
                         % (len(patched_numbered), len(released_numbered)))
    renamed = dict(zip(patched_numbered, released_numbered))
    patched_drivers = driver_map(cells)
    synthesised_drivers = driver_map(synthesised)
    for patched_name, released_name in renamed.items():
        if (support(cells[patched_name][1]["D"], ports, cells, patched_drivers)
                != support(synthesised[released_name][1]["D"], ports, synthesised, synthesised_drivers)):
            raise SystemExit("netlist_cones: numbered registers %s and %s have different inputs"
                             % (patched_name, released_name))

    # Synthesis merges equal registers and keeps one of their names, and the patched netlist may
    # keep another one than the released block. A new named register whose D net has the name of
    # the D net of a released register that the patched netlist lacks is that register, if both
    # read the same named registers and ports.
    missing = {}
    for name, (master, connections) in released.items():
        if (is_register(master) and not numbered.match(name) and name not in cells
                and name in synthesised and "D" in synthesised[name][1]):
            missing.setdefault(synthesised[name][1]["D"], []).append(name)
    merged = 0
    for name, (master, connections) in sorted(cells.items()):
        if (not is_register(master) or numbered.match(name) or name in renamed
                or (name in released and is_register(released[name][0]))):
            continue
        candidates = missing.get(connections.get("D"), [])
        if numbered.match(connections.get("D", "")) or len(candidates) != 1:
            continue
        if (support(connections["D"], ports, cells, patched_drivers)
                != support(synthesised[candidates[0]][1]["D"], ports, synthesised, synthesised_drivers)):
            raise SystemExit("netlist_cones: registers %s and %s share a D net name but not their inputs"
                             % (name, candidates[0]))
        renamed[name] = candidates[0]
        merged += 1

    driver = {}
    loads = {}
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in OUTPUT_PINS or (is_macro(master) and pin.startswith("rd_out")):
                if net in driver:
                    raise SystemExit("netlist_cones: %s has two drivers" % net)
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # new registers and the points they reach
    new_registers = sorted(name for name, (master, _) in cells.items()
                           if is_register(master) and name not in renamed
                           and not (name in released and is_register(released[name][0])))
    if not new_registers:
        raise SystemExit("netlist_cones: the patched netlist has no register that the released block lacks")
    targets = [("register", name, "D", cells[name][1]["D"]) for name in new_registers]
    seen = set()
    frontier = [cells[name][1]["QN"] for name in new_registers]
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if ports.get(net) == "output":
            targets.append(("port", net, "", net))
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if is_register(master) or is_macro(master):
                if name in new_registers:
                    continue
                if pin != "D":
                    raise SystemExit("netlist_cones: a new register reaches %s/%s, which is not a D pin" % (name, pin))
                targets.append(("register", name, "D", net))
            else:
                frontier.extend(net for pin, net in connections.items() if pin in OUTPUT_PINS)

    # fan-in cones
    cone = set()
    leaves = {}
    for _, _, _, net in targets:
        stack = [net]
        while stack:
            net = stack.pop()
            if net in leaves or (net in driver and driver[net][0] in cone):
                continue
            if ports.get(net) == "input":
                leaves[net] = ("port", net)
                continue
            if net not in driver:
                raise SystemExit("netlist_cones: %s has no driver" % net)
            name, pin = driver[net]
            master, connections = cells[name]
            if is_register(master) or is_macro(master):
                if name not in new_registers and name not in renamed and not (
                        name in released and is_register(released[name][0])):
                    raise SystemExit("netlist_cones: the cone reaches %s, which the released block does not have" % name)
                leaves[net] = ("new_register" if name in new_registers else "register", renamed.get(name, name), pin)
                continue
            cone.add(name)
            stack.extend(net for pin, net in connections.items() if pin not in OUTPUT_PINS)

    def net_name(net):
        return prefix + "_" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")

    def quoted(text):
        return "{" + text + "}"

    with open(output_path, "w") as handle:
        handle.write("# Generated by eco/netlist_cones.py from %s and %s; do not edit.\n" % (patched_path, released_path))
        handle.write("# new registers: name, master, clock port, pins and nets\n")
        handle.write("set new_registers {\n")
        for name in new_registers:
            master, connections = cells[name]
            pins = " ".join("%s %s" % (pin, quoted(net_name(net))) for pin, net in sorted(connections.items()) if pin != "CLK")
            handle.write("  {%s %s %s {%s}}\n" % (quoted(name), master, connections["CLK"], pins))
        handle.write("}\n")
        handle.write("# gates of the cones: name, master, pins and nets\n")
        handle.write("set cone_cells {\n")
        for name in sorted(cone):
            master, connections = cells[name]
            pins = " ".join("%s %s" % (pin, quoted(net_name(net))) for pin, net in sorted(connections.items()))
            handle.write("  {%s %s {%s}}\n" % (quoted(prefix + "_" + name.strip("_")), master, pins))
        handle.write("}\n")
        handle.write("# cone inputs that the released block already has: net, kind, object, pin\n")
        handle.write("set cone_leaves {\n")
        for net, leaf in sorted(leaves.items()):
            if leaf[0] == "new_register":
                continue
            handle.write("  {%s %s}\n" % (quoted(net_name(net)), " ".join(quoted(part) for part in leaf)))
        handle.write("}\n")
        handle.write("# points that change: kind, object, pin, net\n")
        handle.write("set change_points {\n")
        for kind, name, pin, net in targets:
            handle.write("  {%s %s %s %s}\n" % (kind, quoted(name), quoted(pin), quoted(net_name(net))))
        handle.write("}\n")
    print("netlist_cones: %d numbered registers paired with the released block's, and %d merged ones"
          % (len(renamed) - merged, merged))
    print("netlist_cones: %d new registers, %d change points, %d cone gates, %d leaves"
          % (len(new_registers), len(targets), len(cone), sum(1 for leaf in leaves.values() if leaf[0] != "new_register")))


if __name__ == "__main__":
    main()
