"""Compares the arcs of two Liberty views of ftm_engine, pin by pin, in ps.

Usage: python3 scripts/view_difference.py OLD.lib NEW.lib [THRESHOLD_PS]
"""

import re
import sys


def arcs(path):
    """Every value of every timing group, keyed by pin, related pin, timing type and table."""
    text = open(path).read()
    found = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for group in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r"timing_type : (\w+)", group)
            for table, values in re.findall(r"(\w+)\(\w+\) \{[^{}]*?values\(\"([^\"]+)\"\)", group):
                key = (pin, related.group(1) if related else "", kind.group(1) if kind else "", table)
                found[key] = [float(value) for value in values.split(",")]
    if not found:
        raise SystemExit("view_difference: no arcs in %s" % path)
    return found


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__.strip())
    old, new = arcs(sys.argv[1]), arcs(sys.argv[2])
    threshold = float(sys.argv[3]) if len(sys.argv) == 4 else 5.0
    if set(old) != set(new):
        raise SystemExit("view_difference: the views have different arcs (%d only in the old, %d only in the new)"
                         % (len(set(old) - set(new)), len(set(new) - set(old))))
    moved = {}
    for key in old:
        if len(new[key]) != len(old[key]):
            raise SystemExit("view_difference: %s has tables of different sizes" % "/".join(key))
        change = max((b - a for a, b in zip(old[key], new[key])), key=abs)
        if abs(change) > 1e-3 and abs(change) > abs(moved.get(key[0], 0.0)):
            moved[key[0]] = change
    large = sorted(((abs(change), pin, change) for pin, change in moved.items() if abs(change) > threshold), reverse=True)
    print("view_difference: %d arcs, %d pins moved, %d by more than %.1f ps" % (len(old), len(moved), len(large), threshold))
    for _, pin, change in large[:10]:
        print("  %-24s %+8.2f ps" % (pin, change))


if __name__ == "__main__":
    main()
