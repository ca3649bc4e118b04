#!/usr/bin/env python3
"""Splice the nets of a metal-only ECO, routed in a session of their own, into the base's DEF."""

import argparse
import re
import sys


def stop(message):
    print(f"metal_eco_splice: {message}", file=sys.stderr)
    sys.exit(2)


def read_lines(path):
    try:
        with open(path, errors="surrogateescape") as stream:
            return stream.readlines()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


# NETS section: the lines before it, its entries by name, the lines after it
def split_nets(lines, path):
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        stop(f"{path} has no NETS section")
    entries, order, current = {}, [], None
    for line in lines[start + 1:end]:
        match = re.match(r"\s*- (\S+)", line)
        if match and current is None:
            current = match.group(1)
            entries[current] = []
            order.append(current)
        if current is None:
            if line.strip():
                stop(f"{path}: unparsed line in NETS: {line.strip()}")
            continue
        entries[current].append(line)
        if line.rstrip().endswith(";"):
            current = None
    if current is not None:
        stop(f"{path}: net {current} does not end")
    declared = int(lines[start].split()[1])
    if declared != len(order):
        stop(f"{path} declares {declared} nets and holds {len(order)}")
    return lines[:start], order, entries, lines[end:]


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("routed")
    parser.add_argument("--edits", required=True, help="the router's edit list, for the changed nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = []
    for line in read_lines(args.edits):
        match = re.match(r"set metal_eco_(tapped|rewired|ties|new) \{(.*)\}", line)
        if match:
            changed += match.group(2).split()
    if not changed:
        stop(f"{args.edits} names no changed net")

    head, order, entries, tail = split_nets(read_lines(args.base), args.base)
    routed_head, routed_order, routed, routed_tail = split_nets(read_lines(args.routed), args.routed)
    replaced = added = 0
    for name in changed:
        key = def_name(name)
        if key not in routed:
            stop(f"net {name} is not in {args.routed}")
        if key in entries:
            replaced += 1
        else:
            order.append(key)
            added += 1
        entries[key] = routed[key]

    nets_line = read_lines(args.base)[len(head)]
    out = head + [re.sub(r"^NETS \d+", f"NETS {len(order)}", nets_line)]
    for name in order:
        out += entries[name]
    out += tail
    with open(args.out, "w", errors="surrogateescape") as stream:
        stream.writelines(out)
    print(f"{replaced} nets replaced and {added} added from {args.routed}")


if __name__ == "__main__":
    main()
