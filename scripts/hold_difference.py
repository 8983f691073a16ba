#!/usr/bin/env python3
"""Routed against tree-stage hold slack, endpoint by endpoint.

Usage: hold_difference.py TREE.csv ROUTED.csv [--predict NEW_TREE.csv] [--target 3]

Both files come from scripts/hold_slacks.tcl for one mode of one layout.
Only endpoints listed in both are compared, so both must be written with the
same slack bound. With --predict, the tree-stage slacks of another layout
are moved by the differences seen here, each kind of endpoint (scan, data,
port, SRAM) by its own distribution, and the script gives the expected
number of endpoints below the post-route target.
"""

import argparse
import csv
import sys


def read(path):
    slacks = {}
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        if rows.fieldnames != ["endpoint", "kind", "slack_ps"]:
            sys.exit(f"FAIL {path}: header {rows.fieldnames}, expected endpoint,kind,slack_ps")
        for row in rows:
            slacks[row["endpoint"]] = (row["kind"], float(row["slack_ps"]))
    if not slacks:
        sys.exit(f"FAIL {path}: no endpoints")
    return slacks


def quantile(values, fraction):
    index = min(len(values) - 1, max(0, int(round(fraction * (len(values) - 1)))))
    return values[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tree")
    parser.add_argument("routed")
    parser.add_argument("--predict")
    parser.add_argument("--target", type=float, default=3.0)
    args = parser.parse_args()

    tree = read(args.tree)
    routed = read(args.routed)
    common = sorted(set(tree) & set(routed))
    if len(common) < 0.5 * min(len(tree), len(routed)):
        sys.exit(f"FAIL only {len(common)} endpoints in both files ({len(tree)} and {len(routed)})")

    kinds = sorted({tree[name][0] for name in common})
    print(f"endpoints in both: {len(common)} (tree {len(tree)}, routed {len(routed)})")
    print("difference routed - tree, ps")
    print(f"{'kind':8} {'count':>6} {'min':>7} {'0.1%':>7} {'1%':>7} {'5%':>7} {'median':>7} {'95%':>7} {'max':>7}")
    for kind in kinds + ["all"]:
        deltas = sorted(routed[name][1] - tree[name][1] for name in common if kind == "all" or tree[name][0] == kind)
        print(f"{kind:8} {len(deltas):6d} {deltas[0]:7.1f} {quantile(deltas, 0.001):7.1f} {quantile(deltas, 0.01):7.1f} "
              f"{quantile(deltas, 0.05):7.1f} {quantile(deltas, 0.5):7.1f} {quantile(deltas, 0.95):7.1f} {deltas[-1]:7.1f}")

    deltas = sorted(routed[name][1] - tree[name][1] for name in common)
    print("histogram of the difference, 2 ps bins")
    low = int(deltas[0] // 2) * 2
    high = int(deltas[-1] // 2) * 2
    for start in range(low, high + 2, 2):
        count = sum(1 for value in deltas if start <= value < start + 2)
        if count:
            print(f"  [{start:4d}, {start + 2:4d})  {count}")

    if args.predict:
        new_tree = read(args.predict)
        by_kind = {kind: sorted(routed[name][1] - tree[name][1] for name in common if tree[name][0] == kind)
                   for kind in kinds}
        expected = 0.0
        worst_case = 0
        for kind, slack in new_tree.values():
            differences = by_kind.get(kind) or deltas
            below = sum(1 for value in differences if slack + value < args.target)
            expected += below / len(differences)
            if slack + differences[0] < args.target:
                worst_case += 1
        print(f"{args.predict}: {len(new_tree)} endpoints, expected {expected:.0f} below {args.target:g} ps after "
              f"routing, {worst_case} below it at the worst difference of their kind")
    return 0


if __name__ == "__main__":
    sys.exit(main())
