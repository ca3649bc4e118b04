#!/usr/bin/env python3
"""Cost of a metal-only ECO against its base: spares used and left by group, nets rewired, wire by layer."""

import argparse
import collections
import csv
import re
import sys


def stop(message):
    print(f"metal_eco_cost: {message}", file=sys.stderr)
    sys.exit(2)


# routed nets of a DEF: name -> (pins, wire length by layer in um)
def read_nets(path):
    nets = {}
    units = None
    inside = False
    entry = []
    try:
        stream = open(path, errors="surrogateescape")
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                entry.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(entry)
                    entry = []
                    name = text.split()[1]
                    nets[name] = text
    if units is None:
        stop(f"{path} gives no units")
    return nets, units


def wire_by_layer(text, units):
    lengths = collections.Counter()
    routing = text.split("+ ROUTED", 1)
    if len(routing) < 2:
        return lengths
    for part in re.split(r"\bNEW\b", routing[1]):
        words = part.split()
        if not words:
            continue
        layer = words[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        last = None
        for x, y in points:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("inventory", help="the ECO's spare inventory, with its use column")
    args = parser.parse_args()

    base, units = read_nets(args.base_def)
    eco, eco_units = read_nets(args.eco_def)
    changed = sorted(name for name in eco if base.get(name) != eco[name])
    removed = sorted(set(base) - set(eco))
    if removed:
        stop(f"nets of the base are gone: {' '.join(removed[:5])}")

    added = collections.Counter()
    for name in changed:
        added.update(wire_by_layer(eco[name], eco_units))
        if name in base:
            added.subtract(wire_by_layer(base[name], units))

    with open(args.inventory, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows or "use" not in rows[0]:
        stop(f"{args.inventory} has no use column")
    groups = collections.defaultdict(lambda: [0, 0])
    for row in rows:
        if row["cell"].startswith("TIELO"):
            continue
        groups[row["group"]][0 if row["use"] else 1] += 1

    print(f"nets changed: {len(changed)} ({sum(1 for n in changed if n not in base)} new)")
    print("wire added by layer (um):")
    for layer in sorted(added, key=lambda name: (len(name), name)):
        if round(added[layer], 3):
            print(f"  {layer:4} {added[layer]:+9.3f}")
    print(f"  all  {sum(added.values()):+9.3f}")
    print("spares used and left, by group (tie cells aside):")
    for group in sorted(groups):
        used, left = groups[group]
        if used:
            print(f"  group {group}: {used} used, {left} left")
    print(f"  other groups: {sum(1 for g in groups.values() if not g[0])} groups with every spare left")
    print(f"  all: {sum(g[0] for g in groups.values())} used, {sum(g[1] for g in groups.values())} left")
    for name in changed:
        print(f"changed net {name}")


if __name__ == "__main__":
    main()
