#!/usr/bin/env python3
"""Compare two merged GDS files of the top by layer, allowing changes on a metal-only ECO's layers alone."""

import argparse
import collections
import json
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

try:
    import klayout.db as db
except ImportError:
    db = None

CHANGEABLE = ("M1", "M2", "M3", "M4", "M5", "V1", "V2", "V3", "V4")
SHOWN = 100


def stop(message):
    print(f"compare_masks: {message}", file=sys.stderr)
    sys.exit(2)


# layer names
# The layer properties name each layer as in "19 / 0 M1 drawing", and the
# LEF/DEF layer map of the technology adds the few that the merge makes itself
# (DIEAREA).
def read_layer_names(tech_path):
    try:
        tech = ElementTree.parse(tech_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read technology {tech_path}: {error}")
    properties_name = tech.findtext("layer-properties_file")
    if not properties_name:
        stop(f"{tech_path} names no layer properties file")
    properties_path = os.path.join(os.path.dirname(tech_path), properties_name)
    try:
        properties = ElementTree.parse(properties_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read layer properties {properties_path}: {error}")

    names = {}
    for entry in properties.iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        title = re.match(r"^\s*\d+\s*/\s*\d+\s+(.+?)\s*$", entry.findtext("name") or "")
        if not source or not title:
            continue
        words = title.group(1).split()
        if len(words) > 1 and words[-1].lower() == "drawing":
            label = " ".join(words[:-1])
        else:
            label = " ".join(words)
        names[(int(source.group(1)), int(source.group(2)))] = label

    mapped = {}
    for layer_map in tech.iter("layer-map"):
        for name, number, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", layer_map.text or ""):
            mapped[(int(number), int(datatype))] = name
    for key, name in mapped.items():
        names.setdefault(key, name)

    # The two files must agree on the changeable layers, since a wrong number
    # would let a change through on another layer.
    for key, name in mapped.items():
        if name in CHANGEABLE and names.get(key) != name:
            stop(f"{name} is {key[0]}/{key[1]} in the layer map of {tech_path} but {names.get(key)} in {properties_path}")
    changeable = {key for key, name in names.items() if name in CHANGEABLE}
    missing = sorted(set(CHANGEABLE) - {names[key] for key in changeable})
    if missing:
        stop(f"{properties_path} names no drawing layer {', '.join(missing)}")
    return names, changeable


def layer_label(names, key):
    number = f"{key[0]}/{key[1]}"
    return f"{names[key]} ({number})" if key in names else f"unnamed ({number})"


class Side:
    def __init__(self, role, path):
        self.role = role
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            stop(f"cannot read {role} GDS {path}: {str(error).splitlines()[0]}")
        tops = self.layout.top_cells()
        if not tops:
            stop(f"{role} GDS {path} holds no cell")
        self.tops = tops
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def index(self, key):
        return self.layers.get(key)

    def cell(self, name):
        return self.layout.cell(name)


# editing the second file for a case
def apply_case(path, side, top_name, names):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        stop(f"cannot read case {path}: {error.strerror}")
    layout = side.layout
    top = layout.cell(top_name)
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        try:
            if words[0] == "shape" and len(words) == 6:
                number, datatype = case_layer(words[1], path, names)
                index = layout.layer(number, datatype)
                side.layers[(number, datatype)] = index
                x1, y1, x2, y2 = (float(word) for word in words[2:])
                top.shapes(index).insert(db.DBox(x1, y1, x2, y2))
            elif words[0] == "place" and len(words) == 4:
                cell = layout.cell(words[1])
                if cell is None:
                    stop(f"{path}: no cell {words[1]} to place")
                x, y = float(words[2]), float(words[3])
                top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, y))))
            elif words[0] == "move" and len(words) == 4:
                moved = [inst for inst in top.each_inst() if inst.property(1) == words[1]]
                if len(moved) != 1:
                    stop(f"{path}: {len(moved)} instances named {words[1]} in the top")
                dx, dy = float(words[2]), float(words[3])
                moved[0].dcplx_trans = db.DCplxTrans(dx, dy) * moved[0].dcplx_trans
            else:
                stop(f"{path}: cannot read edit: {line}")
        except ValueError:
            stop(f"{path}: cannot read edit: {line}")


def case_layer(word, path, names):
    match = re.match(r"^(\d+)/(\d+)$", word)
    if match:
        return int(match.group(1)), int(match.group(2))
    for key, name in names.items():
        if name == word:
            return key
    stop(f"{path}: unknown layer {word}")


def instance_key(inst):
    array = inst.cell_inst
    trans = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    key = (inst.cell.name, trans)
    if array.is_regular_array():
        key += (str(array.a), str(array.b), array.na, array.nb)
    return key


class Comparison:
    def __init__(self, base, eco, keys):
        self.base = base
        self.eco = eco
        self.keys = keys
        self.cells = {}
        self.flat = {}
        self.counts = {"cells": 0, "instances": 0, "differing instances": 0}

    def own_region(self, side, cell, key):
        index = side.index(key)
        return db.Region(cell.shapes(index)) if index is not None else db.Region()

    def own_texts(self, side, cell, key):
        index = side.index(key)
        if index is None:
            return collections.Counter()
        return collections.Counter((shape.text_string, str(shape.text_trans))
                                   for shape in cell.shapes(index).each(db.Shapes.STexts))

    # a cell's content on a layer, all levels down, in its own coordinates
    def flat_content(self, side, cell_index, key):
        memo = (side.role, cell_index, key)
        if memo not in self.flat:
            index = side.index(key)
            if index is None:
                self.flat[memo] = (db.Region(), [])
            else:
                region = db.Region(side.layout.begin_shapes(cell_index, index))
                texts = []
                shapes = side.layout.begin_shapes(cell_index, index)
                shapes.shape_flags = db.Shapes.STexts
                while not shapes.at_end():
                    texts.append(shapes.shape().text.transformed(shapes.trans()))
                    shapes.next()
                self.flat[memo] = (region, texts)
        return self.flat[memo]

    def instances(self, side, cell):
        counter = collections.Counter(instance_key(inst) for inst in cell.each_inst())
        self.counts["instances"] += sum(counter.values())
        return counter

    def odd_instances(self, side, cell, keys):
        if not keys:
            return []
        wanted = collections.Counter(keys)
        found = []
        for inst in cell.each_inst():
            key = instance_key(inst)
            if wanted[key] > 0:
                wanted[key] -= 1
                found.append(inst)
        return found

    def flattened(self, side, instances, key):
        region, texts = db.Region(), collections.Counter()
        for inst in instances:
            content, content_texts = self.flat_content(side, inst.cell_index, key)
            if content.is_empty() and not content_texts:
                continue
            for trans in inst.cell_inst.each_cplx_trans():
                region += content.transformed(trans)
                for text in content_texts:
                    moved = text.transformed(trans)
                    texts[(moved.string, str(moved.trans))] += 1
        return region, texts

    # Differences of one cell, level by level: its own shapes and texts, the
    # instances that only one file holds (flattened), and the cells that both
    # hold under the same instances, judged on their own.
    def compare_cell(self, name):
        if name in self.cells:
            return self.cells[name]
        base_cell, eco_cell = self.base.cell(name), self.eco.cell(name)
        self.counts["cells"] += 1
        base_instances = self.instances(self.base, base_cell)
        eco_instances = self.instances(self.eco, eco_cell)
        base_only = self.odd_instances(self.base, base_cell, base_instances - eco_instances)
        eco_only = self.odd_instances(self.eco, eco_cell, eco_instances - base_instances)
        self.counts["differing instances"] += len(base_only) + len(eco_only)

        layers = {}
        for key in self.keys:
            base_region = self.own_region(self.base, base_cell, key)
            eco_region = self.own_region(self.eco, eco_cell, key)
            base_texts = self.own_texts(self.base, base_cell, key)
            eco_texts = self.own_texts(self.eco, eco_cell, key)
            if base_only or eco_only:
                region, texts = self.flattened(self.base, base_only, key)
                base_region += region
                base_texts += texts
                region, texts = self.flattened(self.eco, eco_only, key)
                eco_region += region
                eco_texts += texts
            removed = base_region - eco_region
            added = eco_region - base_region
            text_changes = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
            if not removed.is_empty() or not added.is_empty() or text_changes:
                layers[key] = {"removed": removed, "added": added, "texts": text_changes}

        self.cells[name] = {"layers": layers,
                            "instances": (sum(base_instances.values()), sum(eco_instances.values()))}
        for child in sorted({key[0] for key in set(base_instances) & set(eco_instances)}):
            self.compare_cell(child)
        return self.cells[name]

    # Within the differences found level by level, the flat content of both
    # files is compared again, so a change that another shape covers on the
    # mask is dropped. Outside them the two files are equal by construction.
    def confirm(self, cell_name, key, changes):
        candidates = changes["removed"] + changes["added"]
        base_index, eco_index = self.base.index(key), self.eco.index(key)
        base = db.Region()
        eco = db.Region()
        if base_index is not None:
            base = db.Region(db.RecursiveShapeIterator(self.base.layout, self.base.cell(cell_name), base_index,
                                                       candidates, True)) & candidates
        if eco_index is not None:
            eco = db.Region(db.RecursiveShapeIterator(self.eco.layout, self.eco.cell(cell_name), eco_index,
                                                      candidates, True)) & candidates
        return base - eco, eco - base


def placements(side, top, name):
    layout = side.layout
    counts = {top.cell_index(): 1}
    order = [top.cell_index()] + sorted(top.called_cells(), key=lambda index: -layout.cell(index).hierarchy_levels())
    for index in order:
        cell = layout.cell(index)
        for inst in cell.each_inst():
            child = inst.cell_index
            counts[child] = counts.get(child, 0) + counts.get(index, 0) * inst.size()
    cell = layout.cell(name)
    return counts.get(cell.cell_index(), 0) if cell else 0


def box_text(box, dbu):
    box = box.to_dtype(dbu)
    return f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="merged GDS of the base")
    parser.add_argument("eco", help="merged GDS of the ECO")
    parser.add_argument("--tech", required=True, help="KLayout technology of the kit (.lyt), with its layer properties")
    parser.add_argument("--top", default="yuma_plu", help="top cell")
    parser.add_argument("--case", help="a case to apply to the second file")
    parser.add_argument("--shown", type=int, default=SHOWN, help="shapes listed per layer and way")
    parser.add_argument("--report", help="JSON file with every differing shape")
    args = parser.parse_args()
    if db is None:
        stop("the klayout Python module is missing")
    started = time.time()

    names, changeable = read_layer_names(args.tech)
    base = Side("base", args.base)
    eco = Side("ECO", args.eco)

    faults = []
    for side in (base, eco):
        top_names = [cell.name for cell in side.tops]
        if args.top not in top_names:
            stop(f"{side.role} GDS {side.path} has no top cell {args.top} ({', '.join(top_names)})")
        if len(top_names) > 1:
            others = [name for name in top_names if name != args.top]
            faults.append(f"the {side.role} GDS holds {len(others)} more top cells ({others[0]})")
    if args.case:
        apply_case(args.case, eco, args.top, names)
    if abs(base.layout.dbu - eco.layout.dbu) > 1e-12:
        print(f"FAIL the database unit is {base.layout.dbu} um in the base and {eco.layout.dbu} um in the ECO")
        return 1
    dbu = base.layout.dbu

    keys = sorted(set(base.layers) | set(eco.layers))
    comparison = Comparison(base, eco, keys)
    top = comparison.compare_cell(args.top)

    base_cells = {cell.name for cell in base.layout.each_cell()}
    eco_cells = {cell.name for cell in eco.layout.each_cell()}
    print(f"base {args.base}: {len(base_cells)} cells, {top['instances'][0]} instances in {args.top}")
    print(f"ECO  {args.eco}: {len(eco_cells)} cells, {top['instances'][1]} instances in {args.top}")
    print(f"compared: {len(keys)} layers; the own shapes and texts of {comparison.counts['cells']} cells held by both "
          f"({len(base_cells - eco_cells)} only in the base, {len(eco_cells - base_cells)} only in the ECO); "
          f"{comparison.counts['instances']} instances by cell and placement, "
          f"{comparison.counts['differing instances']} of them in one file alone and compared flat; "
          f"the differences in {args.top} again flat, where they lie")

    # top: confirmed shapes
    shapes = {}
    for key, changes in top["layers"].items():
        removed, added = comparison.confirm(args.top, key, changes)
        if not removed.is_empty() or not added.is_empty() or changes["texts"]:
            shapes[key] = {"removed": removed.merged(), "added": added.merged(), "texts": changes["texts"]}

    # cells held by both whose definitions differ
    definitions = []
    for name, result in sorted(comparison.cells.items()):
        if name == args.top or not result["layers"]:
            continue
        count = placements(base, base.cell(args.top), name)
        definitions.append((name, sorted(result["layers"]), count))

    differing = set(shapes) | {key for _, layers, _ in definitions for key in layers}
    print()
    print(f"{'layer':<22} {'may change':<11} {'removed':>8} {'added':>8} {'texts':>6} {'cells':>6}")
    for key in keys:
        entry = shapes.get(key, {})
        removed = entry["removed"].count() if entry else 0
        added = entry["added"].count() if entry else 0
        texts = entry.get("texts", 0)
        cells = sum(1 for _, layers, _ in definitions if key in layers)
        print(f"{layer_label(names, key):<22} {'yes' if key in changeable else 'no':<11} "
              f"{removed:>8} {added:>8} {texts:>6} {cells:>6}")

    listed = {}
    for key in sorted(shapes):
        label = layer_label(names, key)
        for way in ("removed", "added"):
            boxes = sorted((polygon.bbox() for polygon in shapes[key][way].each()),
                           key=lambda box: (box.left, box.bottom, box.right, box.top))
            listed.setdefault(label, {})[way] = [box_text(box, dbu) for box in boxes]
            if boxes:
                print()
                print(f"{label} {way} ({len(boxes)}):")
            for box in boxes[:args.shown]:
                print(f"  {label} {way} box {box_text(box, dbu)}")
            if len(boxes) > args.shown:
                print(f"  {len(boxes) - args.shown} more")
    for name, layers, count in definitions:
        print(f"cell {name} differs on {', '.join(layer_label(names, key) for key in layers)}, "
              f"placed {count} times under {args.top}")

    for key in sorted(differing - changeable):
        entry = shapes.get(key)
        if entry:
            faults.append(f"{layer_label(names, key)} differs in {args.top}: {entry['removed'].count()} removed, "
                          f"{entry['added'].count()} added, {entry['texts']} texts")
        for name, layers, count in definitions:
            if key in layers:
                faults.append(f"{layer_label(names, key)} differs in cell {name}, placed {count} times")

    if args.report:
        report = {
            "base": args.base,
            "eco": args.eco,
            "top": args.top,
            "layers": {layer_label(names, key): {"may_change": key in changeable} for key in keys},
            "shapes": listed,
            "cells": [{"cell": name, "layers": [layer_label(names, key) for key in layers], "placements": count}
                      for name, layers, count in definitions],
            "faults": faults,
        }
        try:
            with open(args.report, "w") as stream:
                json.dump(report, stream, indent=2)
                stream.write("\n")
        except OSError as error:
            stop(f"cannot write {args.report}: {error.strerror}")

    print()
    seconds = time.time() - started
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"{len(faults)} fault{'' if len(faults) == 1 else 's'} in {seconds:.0f} s")
        return 1
    changed = sorted(layer_label(names, key) for key in differing)
    print(f"PASS {args.top}: {len(differing)} layers differ ({', '.join(changed) or 'none'}), "
          f"all of them among {', '.join(CHANGEABLE)}, in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
