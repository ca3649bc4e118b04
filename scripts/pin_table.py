#!/usr/bin/env python3
"""Print the pin and supply strap tables of the integration notes from a routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

EDGE_ORDER = {"west": 0, "south": 1, "east": 2, "north": 3}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SHAPE = re.compile(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def fail(message):
    sys.exit(f"pin_table: {message}")


def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no units, die area or pin section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    for chunk in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = chunk.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", chunk)
        use = re.search(r"\+ USE (\w+)", chunk)
        if not direction:
            fail(f"pin {name} has no direction")

        # each port of a pin carries its own placement
        boxes = []
        for port in re.split(r"\+ PORT\b", chunk)[1:] or [chunk]:
            place = PLACE.search(port)
            shapes = SHAPE.findall(port)
            if not (place and shapes):
                fail(f"pin {name} has a port with no placement or shape")
            x, y, orient = place.groups()
            if orient != "N":
                fail(f"pin {name} is placed {orient}, which this script does not turn")
            boxes += [(layer, (int(x) + int(x1)) / scale, (int(y) + int(y1)) / scale,
                       (int(x) + int(x2)) / scale, (int(y) + int(y2)) / scale)
                      for layer, x1, y1, x2, y2 in shapes]
        pins.append({"name": name, "direction": DIRECTIONS[direction.group(1)],
                     "use": use.group(1) if use else "SIGNAL", "boxes": boxes})
    if len(pins) != int(section.group(1)):
        fail(f"read {len(pins)} pins of the {section.group(1)} that the DEF declares")
    return die, pins


def edge_and_position(box, die):
    _, x1, y1, x2, y2 = box
    left, bottom, right, top = die
    if x1 <= left:
        return "west", (y1 + y2) / 2
    if y1 <= bottom:
        return "south", (x1 + x2) / 2
    if x2 >= right:
        return "east", (y1 + y2) / 2
    if y2 >= top:
        return "north", (x1 + x2) / 2
    fail(f"shape {box} does not touch the die edge")


def bus_name(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def ranges(indices):
    indices = sorted(indices, reverse=True)
    parts = []
    start = previous = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == previous - 1:
            previous = index
            continue
        parts.append(f"{start}:{previous}" if start != previous else f"{start}")
        if index is not None:
            start = previous = index
    return ", ".join(parts)


def signal_rows(die, pins, gap):
    buses = defaultdict(list)
    for pin in pins:
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["boxes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['boxes'])} shapes")
        box = pin["boxes"][0]
        edge, position = edge_and_position(box, die)
        base, index = bus_name(pin["name"])
        buses[(base, pin["direction"], edge, box[0])].append((position, index))

    # a bus whose pins stand in separate groups along the edge gets a row a group
    rows = []
    for (base, direction, edge, layer), members in buses.items():
        members.sort()
        groups = [[members[0]]]
        for member in members[1:]:
            if member[0] - groups[-1][-1][0] > gap:
                groups.append([])
            groups[-1].append(member)
        for group in groups:
            indices = [index for _, index in group]
            label = base if indices == [None] else f"{base}[{ranges(indices)}]"
            rows.append((EDGE_ORDER[edge], group[0][0], label, direction, edge, layer,
                         len(group), group[-1][0]))
    rows.sort(key=lambda row: (row[0], -row[1] if row[4] == "west" else row[1]))
    return rows


def supply_rows(pins, layer):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        boxes = [box for box in pin["boxes"] if box[0] == layer]
        if not boxes:
            fail(f"supply pin {pin['name']} has no shape on {layer}")
        centres = sorted((box[1] + box[3]) / 2 for box in boxes)
        widths = {round(box[3] - box[1], 3) for box in boxes}
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        if len(widths) != 1 or len(steps) > 1:
            fail(f"{pin['name']} straps on {layer} are not evenly spaced and of one width")
        low = min(box[2] for box in boxes)
        high = max(box[4] for box in boxes)
        rows.append((pin["name"], layer, len(boxes), widths.pop(),
                     centres[0], steps.pop() if steps else 0.0, centres[-1], low, high))
    return rows


def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--table", choices=["signals", "supply"], default="signals")
    parser.add_argument("--gap", type=float, default=10.0,
                        help="um between pins of one bus that starts a new row")
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)

    print(f".. generated by scripts/pin_table.py --table {args.table} from the routed DEF "
          f"of yuma_plu ({die[2]:.3f} x {die[3]:.3f} um)")
    print()
    if args.table == "signals":
        print(table(["Pin or bus", "Dir", "Edge", "Layer", "Pins", "From (um)", "To (um)"],
                    [(label, direction, edge, layer, count, f"{first:.3f}", f"{last:.3f}")
                     for _, first, label, direction, edge, layer, count, last
                     in signal_rows(die, pins, args.gap)]))
    else:
        print(table(["Net", "Layer", "Straps", "Width (um)", "First x (um)", "Pitch (um)",
                     "Last x (um)", "From y (um)", "To y (um)"],
                    [(net, layer, count, f"{width:.3f}", f"{first:.3f}", f"{pitch:.3f}",
                      f"{last:.3f}", f"{low:.3f}", f"{high:.3f}")
                     for net, layer, count, width, first, pitch, last, low, high
                     in supply_rows(pins, args.supply_layer)]))

if __name__ == "__main__":
    main()
