#!/usr/bin/env python3
"""Report the global route's use of M2 to M5 around each spare group."""

import argparse
import collections
import csv
import json
import re
import sys

LAYERS = ("M2", "M3", "M4", "M5")


def read_directions(path):
    directions = {}
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif layer and words[:1] == ["DIRECTION"]:
            directions[layer] = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == layer:
            layer = None
    return directions


def read_tracks(path):
    # a layer may have several patterns on one axis (M2 has seven in a row)
    density = collections.defaultdict(float)
    for line in open(path):
        match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
        if match:
            axis, _, _, step, layer = match.groups()
            density[layer, axis] += 1 / int(step)
        elif line.startswith("COMPONENTS"):
            break
    return density


def read_guides(path):
    usage = collections.defaultdict(int)
    size = None
    cells = set()
    with open(path) as guides:
        for line in guides:
            words = line.split()
            if words == [")"]:
                for key in cells:
                    usage[key] += 1
                cells = set()
                continue
            if len(words) != 5 or words[4] not in LAYERS:
                continue
            x1, y1, x2, y2 = (int(word) for word in words[:4])
            if size is None:
                size = min(x2 - x1, y2 - y1)
            for gx in range(x1 // size, (x2 - 1) // size + 1):
                for gy in range(y1 // size, (y2 - 1) // size + 1):
                    cells.add((words[4], gx, gy))
    if size is None:
        sys.exit(f"{path}: no guides on {', '.join(LAYERS)}")
    return usage, size


def read_groups(path, units):
    groups = {}
    for row in csv.DictReader(open(path)):
        x = round(float(row["x_um"]) * units)
        y = round(float(row["y_um"]) * units)
        box = groups.setdefault(row["group"], [x, y, x, y])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x), max(box[3], y)
    if not groups:
        sys.exit(f"{path}: no spare cells")
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guides", help="route guides of the routed level")
    parser.add_argument("def_file", help="the level's routed DEF, for its tracks")
    parser.add_argument("inventory")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--margin", type=float, default=5.0, help="um around each group")
    parser.add_argument("--report")
    args = parser.parse_args()

    units = 1000
    directions = read_directions(args.tech_lef)
    tracks = read_tracks(args.def_file)
    usage, size = read_guides(args.guides)
    groups = read_groups(args.inventory, units)
    margin = round(args.margin * units)

    # A net counts once in each gcell that its guides cover on a layer, and a
    # gcell holds the tracks of the layer's own direction that cross it.
    capacity = {}
    for layer in LAYERS:
        axis = "Y" if directions.get(layer) == "HORIZONTAL" else "X"
        if (layer, axis) not in tracks:
            sys.exit(f"{args.def_file}: no {axis} tracks on {layer}")
        capacity[layer] = size * tracks[layer, axis]

    rows = []
    for group, box in sorted(groups.items()):
        x1, y1 = (box[0] - margin) // size, (box[1] - margin) // size
        x2, y2 = (box[2] + margin) // size, (box[3] + margin) // size
        cells = (x2 - x1 + 1) * (y2 - y1 + 1)
        shares = {}
        for layer in LAYERS:
            used = sum(usage.get((layer, gx, gy), 0) for gx in range(x1, x2 + 1) for gy in range(y1, y2 + 1))
            shares[layer] = used / (cells * capacity[layer])
        rows.append({"group": group, "x_um": box[0] / units, "y_um": box[1] / units, **shares})

    print(f"gcell {size / units:.3f} um, window {args.margin:.1f} um round each group; "
          f"guides against the tracks of each layer's own direction")
    print("group      x      y     M2     M3     M4     M5")
    for row in rows:
        print(f"{row['group']:>5} {row['x_um']:6.1f} {row['y_um']:6.1f} "
              + " ".join(f"{row[layer] * 100:5.1f}%" for layer in LAYERS))
    peak = {layer: max(row[layer] for row in rows) for layer in LAYERS}
    mean = {layer: sum(row[layer] for row in rows) / len(rows) for layer in LAYERS}
    print("mean             " + " ".join(f"{mean[layer] * 100:5.1f}%" for layer in LAYERS))
    print("most             " + " ".join(f"{peak[layer] * 100:5.1f}%" for layer in LAYERS))
    if args.report:
        json.dump({"gcell_um": size / units, "margin_um": args.margin, "groups": rows,
                   "mean": mean, "most": peak}, open(args.report, "w"), indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
