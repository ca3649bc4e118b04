#!/usr/bin/env python3
"""Map a hand-written gate patch onto unused spare cells of a routed level."""

import argparse
import csv
import json
import re
import sys

SPARE = re.compile(r"^spare_g(\d+)_([a-z]+)(\d+)$")
REGISTER = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
LONGEST_WIRE_UM = 110.0


def stop(message):
    print(f"metal_eco_map: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path):
    try:
        with open(path, errors="surrogateescape") as stream:
            return stream.read()
    except OSError as error:
        stop(f"cannot read {path}: {error.strerror}")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


# flat netlist: instance -> (cell, {pin: net}), net -> drivers and loads
def read_netlist(path, outputs):
    text = read_text(path)
    instances, nets = {}, {}
    body = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        cell, name, pins_text = match.groups()
        if cell in ("module", "input", "output", "wire", "assign") or cell.startswith("FILLER") \
                or cell.startswith("TAPCELL"):
            continue
        name = plain(name)
        pins = {}
        for pin, net in body.findall(pins_text):
            net = plain(net)
            pins[pin] = net
            if not net:
                continue
            entry = nets.setdefault(net, {"drivers": [], "loads": []})
            side = "drivers" if pin in outputs.get(cell, ()) else "loads"
            entry[side].append((name, pin))
        instances[name] = (cell, pins)
    return instances, nets


def read_places(path):
    places = {}
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    units = 1000.0
    with open(path, errors="surrogateescape") as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    places[plain(match.group(1))] = (int(match.group(3)) / units, int(match.group(4)) / units)
    return places


def read_patch(path):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        stop(f"{path} holds no module")
    name, port_text, body = module.groups()
    ports = []
    for match in re.finditer(r"\(\*\s*(\w+)\s*=\s*\"([^\"]*)\"\s*\*\)\s*(input|output)\s+(\w+)", port_text):
        kind, query, direction, port = match.groups()
        ports.append({"port": port, "kind": kind, "query": query, "direction": direction})
    declared = len(re.findall(r"\b(input|output)\b", port_text))
    if declared != len(ports):
        stop(f"{path}: every port needs a tap or cut attribute")
    cells = []
    cell_pattern = re.compile(r"(?:\(\*(.*?)\*\)\s*)?(\w+)\s+(\w+)\s*\((.*?)\)\s*;", re.S)
    for match in cell_pattern.finditer(body):
        attributes, master, instance, pins_text = match.groups()
        if master in ("wire", "input", "output"):
            continue
        attributes = dict(re.findall(r"(\w+)\s*=\s*\"([^\"]*)\"", attributes or ""))
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", pins_text))
        cells.append({"name": instance, "master": master, "pins": pins, "near": attributes.get("near"),
                      "register": attributes.get("register")})
    return name, ports, cells


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = list(points)
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Base:
    def __init__(self, instances, nets, places):
        self.instances, self.nets, self.places = instances, nets, places

    def cell(self, name):
        return self.instances[name][0]

    def net_of(self, name, pin):
        if name not in self.instances:
            stop(f"{name} is not in the base netlist")
        net = self.instances[name][1].get(pin)
        if not net:
            stop(f"{name}/{pin} is on no net")
        return net

    def register(self, name):
        if name in self.instances:
            return name
        for candidate in (name + "$_DFF_P_", name + "$_DFFE_PP_"):
            if candidate in self.instances:
                return candidate
        bit = re.match(r"^(.*)(\[\d+\])$", name)
        if bit:
            for suffix in ("$_DFF_P_", "$_DFFE_PP_"):
                candidate = bit.group(1) + bit.group(2) + suffix
                if candidate in self.instances:
                    return candidate
        stop(f"register {name} is not in the base netlist")

    def pins(self, net):
        entry = self.nets.get(net, {"drivers": [], "loads": []})
        return entry["drivers"] + entry["loads"]

    def load_points(self, net):
        return [self.places[name] for name, pin in self.nets[net]["loads"]
                if pin != "SI" and name in self.places]

    # the register's output and every copy of it through buffers, with their
    # polarity against QN
    def copies(self, net, through_inverters):
        found, queue, seen = [], [(net, False)], set()
        while queue:
            current, inverted = queue.pop(0)
            if current in seen:
                continue
            seen.add(current)
            found.append((current, inverted))
            for name, pin in self.nets.get(current, {"loads": []})["loads"]:
                cell = self.cell(name)
                if BUFFER.match(cell) or (through_inverters and INVERTER.match(cell)):
                    output = self.instances[name][1].get("Y")
                    if output:
                        queue.append((output, inverted != bool(INVERTER.match(cell))))
        return found

    def tap_candidates(self, query):
        words = query.split()
        if len(words) != 2:
            stop(f"tap query '{query}' is not KIND NAME")
        kind, name = words
        if kind == "net":
            if name not in self.nets:
                stop(f"net {name} is not in the base netlist")
            return [name]
        register = self.register(name)
        qn = self.net_of(register, "QN")
        if kind == "register":
            return [net for net, inverted in self.copies(qn, False) if self.load_points(net)]
        if kind == "leaf":
            return [net for net, inverted in self.copies(qn, True)
                    if inverted and any(not (BUFFER.match(self.cell(n)) or INVERTER.match(self.cell(n)))
                                        for n, p in self.nets[net]["loads"])]
        stop(f"unknown tap kind {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--inventory", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="edits for the router")
    parser.add_argument("--report", required=True)
    parser.add_argument("--inventory-out", required=True)
    args = parser.parse_args()

    outputs = read_lef_outputs(args.lef)
    instances, nets = read_netlist(args.netlist, outputs)
    places = read_places(args.def_path)
    base = Base(instances, nets, places)
    module, ports, cells = read_patch(args.patch)

    with open(args.inventory, newline="") as stream:
        inventory = list(csv.DictReader(stream))
    spares = {}
    for row in inventory:
        if row["instance"] not in instances:
            stop(f"spare {row['instance']} is not in the base netlist")
        spares.setdefault(row["cell"], []).append(row)

    # patch ports: taps, cut pins
    taps, cuts = {}, {}
    for port in ports:
        if port["kind"] == "tap":
            taps[port["port"]] = base.tap_candidates(port["query"])
            if not taps[port["port"]]:
                stop(f"tap {port['query']} found no net")
        elif port["kind"] == "cut":
            instance, pin = port["query"].split("/")
            if instance not in instances:
                stop(f"cut pin {port['query']} is not in the base netlist")
            cuts.setdefault(port["query"], {})[port["direction"]] = port["port"]
        else:
            stop(f"unknown port attribute {port['kind']}")
    cut_inputs = {ports["input"]: pin for pin, ports in cuts.items()}
    cut_outputs = {ports["output"]: pin for pin, ports in cuts.items()}

    # the flop's group: nearest the centre of the named registers
    used = set()
    mapping = {}
    for cell in cells:
        if not cell["near"]:
            continue
        prefix = cell["near"]
        points = [places[name] for name, (master, pins) in instances.items()
                  if name.startswith(prefix) and REGISTER.match(master) and name in places]
        centre = centroid(points)
        if centre is None:
            stop(f"no register starts with {prefix}")
        choice = min((row for row in spares.get(cell["master"], []) if row["instance"] not in used),
                     key=lambda row: (manhattan(centre, (float(row["x_um"]), float(row["y_um"]))),
                                      row["instance"]), default=None)
        if choice is None:
            stop(f"no unused spare {cell['master']} is left")
        mapping[cell["name"]] = choice
        used.add(choice["instance"])

    # gates: each at the unused spare of its kind nearest what it connects to
    drivers = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in outputs.get(cell["master"], ()):
                drivers[net] = cell["name"]

    # A tap with several nets (a tree's leaves) counts at its pin nearest the
    # flop, and a tap of one net at the centre of that net's pins.
    home = centroid((float(row["x_um"]), float(row["y_um"])) for row in mapping.values())

    def tap_point(port):
        points = [places[name] for candidate in taps[port] for name, pin in base.pins(candidate)
                  if name in places and pin != "SI"]
        if len(taps[port]) == 1 or home is None:
            return [centroid(points)]
        return [min(points, key=lambda point: (manhattan(point, home), point))]

    def known_points(cell):
        points = []
        for pin, net in cell["pins"].items():
            if net in taps:
                points += tap_point(net)
            elif net in cut_inputs or net in cut_outputs:
                instance = (cut_inputs.get(net) or cut_outputs.get(net)).split("/")[0]
                points.append(places[instance])
            else:
                for other in cells:
                    if other["name"] in mapping and net in other["pins"].values():
                        row = mapping[other["name"]]
                        points.append((float(row["x_um"]), float(row["y_um"])))
        return points

    pending = [cell for cell in cells if cell["name"] not in mapping]
    while pending:
        pending.sort(key=lambda cell: (-len(known_points(cell)), cell["name"]))
        cell = pending.pop(0)
        centre = centroid(known_points(cell))
        if centre is None:
            stop(f"patch cell {cell['name']} connects to nothing that is placed")
        choice = min((row for row in spares.get(cell["master"], []) if row["instance"] not in used),
                     key=lambda row: (manhattan(centre, (float(row["x_um"]), float(row["y_um"]))),
                                      row["instance"]), default=None)
        if choice is None:
            stop(f"no unused spare {cell['master']} is left for {cell['name']}")
        mapping[cell["name"]] = choice
        used.add(choice["instance"])

    def spare_point(name):
        row = mapping[name]
        return (float(row["x_um"]), float(row["y_um"]))

    # each tap: the candidate net whose pins stand nearest the cells that use it
    tap_nets = {}
    for port, candidates in taps.items():
        users = [spare_point(cell["name"]) for cell in cells if port in cell["pins"].values()]

        def cost(net):
            points = [places[name] for name, pin in base.pins(net) if name in places and pin != "SI"]
            return sum(min(manhattan(user, point) for point in points) for user in users)
        tap_nets[port] = min(candidates, key=lambda net: (cost(net), net))

    # nets of the patch in the base: taps, cut nets, the flop's outputs, and new nets
    flop_names = {cell["name"] for cell in cells if REGISTER.match(cell["master"])}
    net_names = {}
    for port, net in tap_nets.items():
        net_names[port] = net
    for port, pin in cut_inputs.items():
        instance, pin_name = pin.split("/")
        net_names[port] = base.net_of(instance, pin_name)
    for cell in cells:
        if cell["name"] in flop_names:
            spare = mapping[cell["name"]]["instance"]
            for pin, net in cell["pins"].items():
                if pin in outputs.get(cell["master"], ()):
                    net_names[net] = base.net_of(spare, pin)
    for cell in cells:
        for pin, net in cell["pins"].items():
            net_names.setdefault(net, f"{module}_{net}")

    tapped = sorted({net_names[port] for port in tap_nets} |
                    {net_names[net] for cell in cells if cell["name"] in flop_names
                     for pin, net in cell["pins"].items() if pin in outputs.get(cell["master"], ())})
    rewired = sorted({net_names[port] for port in cut_inputs})
    new_nets = sorted({name for net, name in net_names.items() if name.startswith(module + "_")})

    # edits: every spare pin of the patch leaves its tie net for the patch's net
    lines = [f"set metal_eco_tapped {{{' '.join(tapped)}}}",
             f"set metal_eco_rewired {{{' '.join(rewired)}}}",
             f"set metal_eco_new {{{' '.join(new_nets)}}}"]
    ties = set()
    for cell in cells:
        row = mapping[cell["name"]]
        spare = row["instance"]
        if instances[spare][0] != cell["master"]:
            stop(f"{spare} is {instances[spare][0]}, not {cell['master']}")
        for pin, net in sorted(cell["pins"].items()):
            old = instances[spare][1].get(pin)
            if old and old == net_names[net]:
                continue
            if old:
                ties.add(old)
            lines.append(f"metal_eco_connect {spare} {pin} {net_names[net]}")
    for pin, ports in sorted(cuts.items()):
        instance, pin_name = pin.split("/")
        lines.append(f"metal_eco_connect {instance} {pin_name} {net_names[ports['output']]}")
    tie_nets = sorted(ties - set(tapped))
    lines.append(f"set metal_eco_ties {{{' '.join(tie_nets)}}}")
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    # wire lengths of the new and tapped connections, by their pins' spread
    lengths = {}
    for net in sorted(set(net_names.values())):
        points = [places[name] for name, pin in base.pins(net) if name in places]
        points += [spare_point(cell["name"]) for cell in cells
                   if any(net_names[n] == net for n in cell["pins"].values())]
        for pin, ports in cuts.items():
            if net_names[ports["output"]] == net:
                points.append(places[pin.split("/")[0]])
        if len(points) > 1:
            lengths[net] = round(max(p[0] for p in points) - min(p[0] for p in points)
                                 + max(p[1] for p in points) - min(p[1] for p in points), 2)
    long_wires = {net: length for net, length in lengths.items()
                  if length > LONGEST_WIRE_UM and net in new_nets}

    # inventory of the ECO: each used spare with the register or net it now makes
    uses = {}
    for cell in cells:
        spare = mapping[cell["name"]]["instance"]
        if cell["name"] in flop_names:
            uses[spare] = f"register {cell['register'] or module + '.' + cell['name']}"
        else:
            output = [net for pin, net in cell["pins"].items() if pin in outputs.get(cell["master"], ())]
            uses[spare] = f"net {net_names[output[0]]}"
    with open(args.inventory_out, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(list(inventory[0].keys()) + ["use"])
        for row in inventory:
            writer.writerow(list(row.values()) + [uses.get(row["instance"], "")])

    report = {
        "patch": module,
        "cells": {cell["name"]: {"master": cell["master"], "spare": mapping[cell["name"]]["instance"],
                                 "group": mapping[cell["name"]]["group"],
                                 "x_um": float(mapping[cell["name"]]["x_um"]),
                                 "y_um": float(mapping[cell["name"]]["y_um"])} for cell in cells},
        "nets": net_names,
        "tapped": tapped, "rewired": rewired, "new": new_nets, "ties": tie_nets,
        "spread_um": lengths, "longer_than_limit": long_wires,
    }
    with open(args.report, "w") as stream:
        json.dump(report, stream, indent=1)
    for cell in cells:
        row = mapping[cell["name"]]
        print(f"{cell['name']:10} {cell['master']:22} -> {row['instance']} ({row['x_um']}, {row['y_um']})")
    for port, net in sorted(tap_nets.items()):
        print(f"tap {port:20} {net}")
    print(f"{len(tapped)} tapped, {len(rewired)} rewired, {len(new_nets)} new and {len(tie_nets)} tie nets")
    if long_wires:
        print(f"wires over {LONGEST_WIRE_UM:g} um without a buffer: {long_wires}")
        sys.exit(1)


if __name__ == "__main__":
    main()
