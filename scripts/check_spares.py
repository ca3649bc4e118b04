#!/usr/bin/env python3
"""Hold the spare cell groups of a placed or routed DEF to the flow's spare inventory."""

import argparse
import csv
import io
import json
import re
import sys

HEADER = ["instance", "cell", "group", "x_um", "y_um", "orient", "tie_net"]
USE_COLUMN = "use"
KINDS = {
    "flop": ("SDFHx1_ASAP7_75t_R", 2),
    "nand": ("NAND2x1_ASAP7_75t_R", 2),
    "nor": ("NOR2x1_ASAP7_75t_R", 2),
    "aoi": ("AOI22x1_ASAP7_75t_R", 1),
    "oai": ("OAI22x1_ASAP7_75t_R", 1),
    "xor": ("XOR2x1_ASAP7_75t_R", 1),
    "inv": ("INVx2_ASAP7_75t_R", 2),
    "buf": ("BUFx4_ASAP7_75t_R", 1),
    "tie": ("TIELOx1_ASAP7_75t_R", 1),
}
SPARE = re.compile(r"^spare_g(\d{2})_([a-z]+)(\d+)$")
REGISTER = re.compile(r"^(SDF|DFF)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP_PINS = ("CLK", "D", "SE", "SI", "QN")
TURNED = ("E", "W", "FE", "FW")
SHOWN = 20


def stop(message):
    print(f"check_spares: {message}", file=sys.stderr)
    sys.exit(2)


def read_text(path, kind):
    try:
        with open(path, errors="surrogateescape") as stream:
            return stream.read()
    except OSError as error:
        stop(f"cannot read {kind} {path}: {error.strerror}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = macro = pin = None
        for line in read_text(path, "LEF").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name, pin = words[1], None
                macro = masters[name] = {"size": None, "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    stop(f"{path}: cannot read the size of {name}: {line.strip()}")
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1].rstrip(";")
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = macro = pin = None
    return masters


# Only COMPONENTS, PINS and NETS are kept, and a net is read up to its first
# attribute, so the routing of a large DEF is skipped line by line.
def read_def(lines, path):
    design = {"name": None, "dbu": None, "components": {}, "ports": {}, "nets": {}, "sections": set()}
    section = None
    words = []
    net = None
    skipping = False
    for number, line in enumerate(lines, 1):
        if section is None:
            head = line.split()
            if head[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(head) > 3 and head[3].isdigit():
                design["dbu"] = int(head[3])
            elif head[:1] == ["DESIGN"] and len(head) > 1:
                design["name"] = head[1]
            elif head and head[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = head[0]
                design["sections"].add(section)
            continue
        if line.startswith("END ") and line.split()[:2] == ["END", section]:
            section = None
            continue
        if section == "SPECIALNETS":
            continue
        if section == "NETS":
            if skipping:
                if line.rstrip().endswith(";"):
                    skipping = False
                continue
            tokens = line.replace(";", " ; ").split()
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "-" and index + 1 < len(tokens):
                    net = tokens[index + 1]
                    design["nets"].setdefault(net, [])
                    index += 2
                elif token == "(" and net is not None and index + 2 < len(tokens):
                    design["nets"][net].append((tokens[index + 1], tokens[index + 2]))
                    while index < len(tokens) and tokens[index] != ")":
                        index += 1
                    index += 1
                elif token == ";":
                    net = None
                    index += 1
                elif token == "+":
                    net = None
                    skipping = ";" not in tokens[index:]
                    break
                else:
                    index += 1
            continue
        words.extend(line.replace(";", " ; ").split())
        if words and words[-1] == ";":
            if words[0] == "-" and len(words) > 2:
                try:
                    if section == "COMPONENTS":
                        read_component(design, words)
                    else:
                        read_port(design, words)
                except (IndexError, ValueError):
                    stop(f"{path} line {number}: cannot read {' '.join(words[:2])}")
            words = []
    if design["dbu"] is None:
        stop(f"{path} has no UNITS DISTANCE MICRONS line")
    for needed in ("COMPONENTS", "NETS"):
        if needed not in design["sections"]:
            stop(f"{path} has no {needed} section")
    design["pin_nets"] = {}
    for name, pins in design["nets"].items():
        for pin in pins:
            design["pin_nets"].setdefault(pin, []).append(name)
    return design


def read_component(design, words):
    name, master = words[1], words[2]
    status = x = y = orient = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+" and index + 5 < len(words):
            status = word
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            break
    design["components"][name] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}


def read_port(design, words):
    direction = ""
    for index, word in enumerate(words[:-1]):
        if word == "DIRECTION" and words[index - 1] == "+":
            direction = words[index + 1]
    design["ports"][words[1]] = direction


# An ECO's inventory adds the column use: empty for a spare left unused,
# "register NAME" for a flop and "net NAME" for a gate that the ECO took.
def read_inventory(text, path):
    rows = list(csv.reader(io.StringIO(text)))
    header = [cell.strip() for cell in rows[0]] if rows else []
    if header not in (HEADER, HEADER + [USE_COLUMN]):
        stop(f"{path} does not start with the header {','.join(HEADER)} (and {USE_COLUMN} at the end)")
    return [(number, row) for number, row in enumerate(rows[1:], 2) if any(cell.strip() for cell in row)], len(header)


def apply_case(path, texts, level):
    case_level = None
    for line in read_text(path, "case").splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        word, _, rest = line.partition(" ")
        if word == "level":
            case_level = rest.strip()
            continue
        count = 1
        if word == "all":
            count = 0
            word, _, rest = rest.partition(" ")
        if word not in texts:
            stop(f"{path}: unknown edit {word}")
        pattern, separator, replacement = rest.partition(" => ")
        if not separator and rest.endswith(" =>"):
            pattern, separator, replacement = rest[:-3], " =>", ""
        if not separator:
            stop(f"{path}: edit without ' => ': {line}")
        try:
            texts[word], found = re.subn(pattern, replacement, texts[word], count=count, flags=re.M)
        except re.error as error:
            stop(f"{path}: bad pattern {pattern}: {error}")
        if found == 0:
            stop(f"{path}: pattern matches nothing: {pattern}")
    if case_level != level:
        stop(f"{path} is a case of {case_level}, not {level}")


class Spares:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.dbu = design["dbu"]
        self.faults = []

    def fail(self, message):
        self.faults.append(message)

    def master(self, owner):
        component = self.design["components"].get(owner)
        return component["master"] if component else None

    def pins(self, owner):
        return self.masters.get(self.master(owner), {}).get("pins", {})

    def direction(self, owner, pin):
        return self.pins(owner).get(pin, {}).get("direction", "")

    def signal_pins(self, owner, direction):
        return [name for name, pin in self.pins(owner).items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def nets_of(self, owner, pin):
        return self.design["pin_nets"].get((owner, pin), [])

    def is_register(self, owner):
        return bool(REGISTER.match(self.master(owner) or ""))

    def box(self, name):
        component = self.design["components"][name]
        size = self.masters.get(component["master"], {}).get("size")
        if size is None or component["x"] is None:
            return None
        width, height = size
        if component["orient"] in TURNED:
            width, height = height, width
        x, y = component["x"] / self.dbu, component["y"] / self.dbu
        return (x, y, x + width, y + height)

    # walk up from a net through buffers and inverters to the port or cell pin that drives it
    def trace_up(self, net):
        inversions, seen = 0, set()
        while net not in seen:
            seen.add(net)
            pins = self.design["nets"].get(net, [])
            ports = [pin for owner, pin in pins
                     if owner == "PIN" and self.design["ports"].get(pin) != "OUTPUT"]
            if ports:
                return ("PIN", ports[0]), inversions
            drivers = [(owner, pin) for owner, pin in pins if self.direction(owner, pin) == "OUTPUT"]
            if len(drivers) != 1:
                return None, f"net {net} has {len(drivers)} drivers"
            owner, pin = drivers[0]
            master = self.master(owner)
            inputs = self.signal_pins(owner, "INPUT")
            if not (BUFFER.match(master) or INVERTER.match(master)) or len(inputs) != 1:
                return drivers[0], inversions
            if INVERTER.match(master):
                inversions += 1
            nets = self.nets_of(owner, inputs[0])
            if len(nets) != 1:
                return None, f"{owner} ({master}) input {inputs[0]} is open"
            net = nets[0]
        return None, f"loop at net {net}"

    # loads a net reaches through buffers and inverters
    def trace_down(self, net):
        ends, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.design["nets"].get(current, []):
                if owner == "PIN":
                    ends.append((owner, pin))
                    continue
                if self.direction(owner, pin) != "INPUT":
                    continue
                master = self.master(owner)
                outputs = self.signal_pins(owner, "OUTPUT")
                if (BUFFER.match(master) or INVERTER.match(master)) and len(outputs) == 1:
                    queue.extend(self.nets_of(owner, outputs[0]))
                else:
                    ends.append((owner, pin))
        return ends

    def check_masters(self):
        unknown = {}
        for name, component in self.design["components"].items():
            if component["master"] not in self.masters:
                unknown.setdefault(component["master"], []).append(name)
        for master, names in sorted(unknown.items()):
            self.fail(f"master {master} is in no LEF, so {len(names)} components ({names[0]}) cannot be judged")

    def check_inventory(self, rows, width):
        listed = {}
        for number, row in rows:
            if len(row) != width:
                self.fail(f"inventory line {number} has {len(row)} fields, {width} expected")
                continue
            instance, cell, group, x_um, y_um, orient, tie_net = (field.strip() for field in row[:len(HEADER)])
            if instance in listed:
                self.fail(f"inventory line {number} lists {instance} again")
                continue
            listed[instance] = {"cell": cell, "group": group, "tie_net": tie_net, "use": None}
            match = SPARE.match(instance)
            if width > len(HEADER):
                listed[instance]["use"] = self.read_use(number, instance, match, row[-1])
            if not match or match.group(2) not in KINDS:
                self.fail(f"inventory line {number}: {instance} is not named spare_g<group>_<kind><n>")
            else:
                if match.group(1) != group:
                    self.fail(f"inventory line {number}: {instance} is listed in group {group}")
                if cell != KINDS[match.group(2)][0]:
                    self.fail(f"inventory line {number}: {instance} is listed as {cell}, "
                              f"{KINDS[match.group(2)][0]} expected")
            if tie_net != f"spare_g{group}_tie":
                self.fail(f"inventory line {number}: {instance} names tie net {tie_net}, spare_g{group}_tie expected")
            component = self.design["components"].get(instance)
            if component is None:
                self.fail(f"{instance} is in the inventory but not in the DEF")
                continue
            if component["master"] != cell:
                self.fail(f"{instance} is {component['master']} in the DEF, {cell} in the inventory")
            if component["status"] != "FIXED":
                self.fail(f"{instance} is {component['status'] or 'UNPLACED'}, not FIXED")
            try:
                x, y = round(float(x_um) * self.dbu), round(float(y_um) * self.dbu)
            except ValueError:
                self.fail(f"inventory line {number}: location {x_um} {y_um} is not a number pair")
                continue
            if component["x"] is not None and (component["x"], component["y"]) != (x, y):
                self.fail(f"{instance} is at ({component['x'] / self.dbu:.3f}, {component['y'] / self.dbu:.3f}) "
                          f"in the DEF, ({x_um}, {y_um}) in the inventory")
            if component["orient"] is not None and component["orient"] != orient:
                self.fail(f"{instance} is {component['orient']} in the DEF, {orient} in the inventory")
        for name in self.design["components"]:
            if name.startswith("spare_") and name not in listed:
                self.fail(f"{name} is in the DEF but not in the inventory")
        return listed

    def read_use(self, number, instance, match, field):
        words = field.split()
        if not words:
            return None
        kind = match.group(2) if match else None
        if len(words) != 2 or words[0] not in ("register", "net"):
            self.fail(f"inventory line {number}: use of {instance} is '{field.strip()}', "
                      f"not empty, 'register NAME' or 'net NAME'")
        elif kind == "tie":
            self.fail(f"inventory line {number}: {instance} is a tie cell, which its group keeps")
        elif (words[0] == "register") != (kind == "flop"):
            self.fail(f"inventory line {number}: {instance} is a {kind} spare used as a {words[0]}")
        else:
            return tuple(words)
        return None

    def collect_groups(self, listed):
        groups = {}
        for name in self.design["components"]:
            match = SPARE.match(name)
            if name.startswith("spare_") and not (match and match.group(2) in KINDS):
                self.fail(f"{name} is not named spare_g<group>_<kind><n>")
            elif match:
                groups.setdefault(match.group(1), []).append(name)
        ties = {}
        for group, names in sorted(groups.items()):
            expected = {f"spare_g{group}_{kind}{index}" for kind, (_, count) in KINDS.items()
                        for index in range(count)}
            for name in sorted(expected - set(names)):
                self.fail(f"group {group} lacks {name}")
            for name in sorted(set(names) - expected):
                self.fail(f"group {group} has an extra cell {name}")
            for name in names:
                kind = SPARE.match(name).group(2)
                if self.master(name) != KINDS[kind][0]:
                    self.fail(f"{name} is {self.master(name)}, {KINDS[kind][0]} expected")
            listed_ties = {listed[name]["tie_net"] for name in names if name in listed}
            ties[group] = listed_ties.pop() if len(listed_ties) == 1 else f"spare_g{group}_tie"
            if listed_ties:
                self.fail(f"group {group} names more than one tie net in the inventory")
            boxes = [box for box in (self.box(name) for name in names) if box]
            bottoms = [box[1] for box in boxes]
            if boxes and max(bottoms) - min(bottoms) > max(box[3] - box[1] for box in boxes) + 1e-6:
                self.fail(f"group {group} spans more than two adjacent rows")
        return groups, ties

    def check_ties(self, groups, ties):
        for group, names in sorted(groups.items()):
            tie = f"spare_g{group}_tie0"
            if tie not in names:
                continue
            outputs = self.signal_pins(tie, "OUTPUT")
            nets = [net for pin in outputs for net in self.nets_of(tie, pin)]
            if nets != [ties[group]]:
                self.fail(f"{tie} drives {', '.join(nets) or 'no net'}, not {ties[group]}")
            for owner, pin in self.design["nets"].get(ties[group], []):
                if (owner, pin) in ((tie, output) for output in outputs):
                    continue
                match = SPARE.match(owner)
                if owner == "PIN":
                    self.fail(f"tie net {ties[group]} reaches port {pin}")
                elif not match or match.group(1) != group:
                    self.fail(f"tie net {ties[group]} reaches {owner} pin {pin}, outside group {group}")
                elif match.group(2) == "flop" and pin != "D":
                    self.fail(f"tie net {ties[group]} reaches {owner} pin {pin}")

    def check_tied(self, name, pin, tie):
        nets = self.nets_of(name, pin)
        if nets != [tie]:
            self.fail(f"{name} input {pin} is on {', '.join(nets) or 'no net'}, not {tie}")

    def check_gates(self, groups, ties, uses):
        for group, names in sorted(groups.items()):
            for name in sorted(names):
                kind = SPARE.match(name).group(2)
                if kind in ("flop", "tie") or self.master(name) not in self.masters:
                    continue
                if name in uses:
                    self.check_used_gate(name, uses[name][1])
                    continue
                for pin in self.signal_pins(name, "INPUT"):
                    self.check_tied(name, pin, ties[group])
                for pin in self.signal_pins(name, "OUTPUT"):
                    for net in self.nets_of(name, pin):
                        others = [entry for entry in self.design["nets"][net] if entry != (name, pin)]
                        if others:
                            owner, other = others[0]
                            example = f"port {other}" if owner == "PIN" else f"{owner} {other}"
                            self.fail(f"{name} output {pin} drives net {net} with {len(others)} other pins ({example})")

    def check_used_gate(self, name, net):
        for pin in self.signal_pins(name, "INPUT"):
            if len(self.nets_of(name, pin)) != 1:
                self.fail(f"{name} input {pin} is on {len(self.nets_of(name, pin))} nets")
        outputs = [(pin, self.nets_of(name, pin)) for pin in self.signal_pins(name, "OUTPUT")]
        for pin, nets in outputs:
            if nets != [net]:
                self.fail(f"{name} output {pin} drives {', '.join(nets) or 'no net'}, not {net}")
                continue
            drivers = [entry for entry in self.design["nets"][net]
                       if entry != (name, pin) and (entry[0] == "PIN" and self.design["ports"].get(entry[1]) != "OUTPUT"
                                                    or self.direction(*entry) == "OUTPUT")]
            loads = [entry for entry in self.design["nets"][net] if entry != (name, pin) and entry not in drivers]
            if drivers:
                owner, other = drivers[0]
                self.fail(f"net {net} of {name} has {len(drivers)} more drivers ({owner} {other})")
            if not loads:
                self.fail(f"{name} output {pin} drives net {net}, which has no load")

    def check_flops(self, groups, ties, uses):
        for group, names in sorted(groups.items()):
            for name in sorted(names):
                if SPARE.match(name).group(2) != "flop" or self.master(name) not in self.masters:
                    continue
                missing = [pin for pin in FLOP_PINS if pin not in self.pins(name)]
                if missing:
                    self.fail(f"{name} ({self.master(name)}) has no pin {', '.join(missing)}")
                    continue
                if name not in uses:
                    self.check_tied(name, "D", ties[group])
                elif len(self.nets_of(name, "D")) != 1:
                    self.fail(f"{name} D is on {len(self.nets_of(name, 'D'))} nets, so it makes no register")
                for pin, port in (("SE", "scan_en"), ("CLK", "clk")):
                    self.check_source(name, pin, port)
                self.check_scan_in(name)
                self.check_scan_out(name)

    # Inverter pairs are allowed on the way up, because repair buffers the
    # scan enable with them, but the count must be even.
    def check_source(self, name, pin, port):
        nets = self.nets_of(name, pin)
        if len(nets) != 1:
            self.fail(f"{name} {pin} is on {len(nets)} nets, not on {port}")
            return
        end, detail = self.trace_up(nets[0])
        if end is None:
            self.fail(f"{name} {pin} does not reach {port}: {detail}")
        elif end != ("PIN", port):
            source = f"port {end[1]}" if end[0] == "PIN" else f"{end[0]} ({self.master(end[0])}) pin {end[1]}"
            self.fail(f"{name} {pin} is driven from {source} on net {nets[0]}, not from {port}")
        elif detail % 2:
            self.fail(f"{name} {pin} reaches {port} through an odd number of inverters ({detail})")

    def check_scan_in(self, name):
        nets = self.nets_of(name, "SI")
        if len(nets) != 1:
            self.fail(f"{name} SI is on {len(nets)} nets, so on no scan chain")
            return
        end, detail = self.trace_up(nets[0])
        if end is None:
            self.fail(f"{name} SI is on no scan chain: {detail}")
            return
        owner, pin = end
        if owner == "PIN" and pin.startswith("scan_in["):
            return
        if owner != "PIN" and owner != name and self.is_register(owner):
            return
        source = f"port {pin}" if owner == "PIN" else f"{owner} ({self.master(owner)}) pin {pin}"
        self.fail(f"{name} SI is driven from {source}, not from a register or scan_in port")

    def check_scan_out(self, name):
        nets = self.nets_of(name, "QN")
        if not nets:
            self.fail(f"{name} QN is open, so on no scan chain")
            return
        ends = [end for net in nets for end in self.trace_down(net)]
        for owner, pin in ends:
            if owner == "PIN" and pin.startswith("scan_out["):
                return
            if owner != "PIN" and owner != name and pin == "SI" and self.is_register(owner):
                return
        self.fail(f"{name} QN reaches no scan input or scan_out port ({len(ends)} loads)")

    def check_reach(self, groups, reach):
        boxes = {}
        for group, names in groups.items():
            cells = [box for box in (self.box(name) for name in names) if box]
            if cells:
                boxes[group] = (min(b[0] for b in cells), min(b[1] for b in cells),
                                max(b[2] for b in cells), max(b[3] for b in cells))
        registers = [name for name, component in self.design["components"].items()
                     if REGISTER.match(component["master"]) and not name.startswith("spare_")]
        distances = []
        for name in registers:
            box = self.box(name)
            if box is None:
                self.fail(f"register {name} is not placed or has no LEF size")
                continue
            if not boxes:
                continue
            x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            nearest = min((max(b[0] - x, 0.0, x - b[2]) + max(b[1] - y, 0.0, y - b[3]), group)
                          for group, b in boxes.items())
            distances.append((nearest[0], name, nearest[1]))
        if not boxes:
            self.fail(f"no spare group is placed, so none of {len(registers)} registers is within reach")
        far = sorted((entry for entry in distances if entry[0] > reach), reverse=True)
        for distance, name, group in far[:SHOWN]:
            self.fail(f"register {name} is {distance:.3f} um from the nearest group ({group}), over {reach:g} um")
        if len(far) > SHOWN:
            self.fail(f"{len(far) - SHOWN} more registers are beyond {reach:g} um, {len(far)} in all")
        return registers, max(distances, default=None)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["plu_slice", "yuma_plu"])
    parser.add_argument("def_file", metavar="DEF", help="placed or routed DEF of the level")
    parser.add_argument("inventory", help="spare inventory CSV the flow writes with the DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEFs")
    parser.add_argument("--reach", type=float, default=30.0, help="largest register distance to a group in um")
    parser.add_argument("--case", help="a bad case to apply to the inputs")
    parser.add_argument("--report", help="JSON file for the figures")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    inventory_text = read_text(args.inventory, "inventory")
    if args.case:
        texts = {"def": read_text(args.def_file, "DEF"), "inventory": inventory_text}
        apply_case(args.case, texts, args.level)
        design = read_def(io.StringIO(texts["def"]), args.def_file)
        inventory_text = texts["inventory"]
    else:
        try:
            with open(args.def_file, errors="surrogateescape") as stream:
                design = read_def(stream, args.def_file)
        except OSError as error:
            stop(f"cannot read DEF {args.def_file}: {error.strerror}")
    rows, width = read_inventory(inventory_text, args.inventory)

    spares = Spares(design, masters)
    if design["name"] != args.level:
        spares.fail(f"{args.def_file} is a DEF of {design['name']}, not {args.level}")
    spares.check_masters()
    if not rows:
        spares.fail("the inventory lists no spare cells")
    listed = spares.check_inventory(rows, width)
    uses = {name: entry["use"] for name, entry in listed.items() if entry["use"]}
    groups, ties = spares.collect_groups(listed)
    spares.check_ties(groups, ties)
    spares.check_gates(groups, ties, uses)
    spares.check_flops(groups, ties, uses)
    registers, farthest = spares.check_reach(groups, args.reach)

    # figures
    cells = [name for names in groups.values() for name in names]
    kinds = {kind: sum(1 for name in cells if SPARE.match(name).group(2) == kind) for kind in KINDS}
    area = 0.0
    for name in cells:
        size = masters.get(spares.master(name), {}).get("size")
        area += size[0] * size[1] if size else 0.0
    print(f"{args.level}: {len(groups)} spare groups, {len(cells)} spare cells")
    print("  " + ", ".join(f"{kind} {count}" for kind, count in kinds.items()))
    print(f"  spare area {area:.3f} um2")
    if width > len(HEADER):
        registers_made = sorted(name for name, use in uses.items() if use[0] == "register")
        nets_driven = sorted(name for name, use in uses.items() if use[0] == "net")
        print(f"  used by the ECO: flop {len(registers_made)}, gate {len(nets_driven)}")
        for name in registers_made + nets_driven:
            print(f"    {name}: {' '.join(uses[name])}")
    if farthest:
        print(f"  {len(registers)} registers, farthest {farthest[0]:.3f} um from group {farthest[2]} ({farthest[1]})")
    else:
        print(f"  {len(registers)} registers")
    if args.report:
        figures = {
            "level": args.level,
            "def": args.def_file,
            "inventory": args.inventory,
            "groups": len(groups),
            "cells": len(cells),
            "kinds": kinds,
            "area_um2": round(area, 3),
            "registers": len(registers),
            "reach_um": args.reach,
            "farthest": {"register": farthest[1], "group": farthest[2], "distance_um": round(farthest[0], 3)}
            if farthest else None,
            "faults": spares.faults,
        }
        if width > len(HEADER):
            figures["used"] = {name: " ".join(use) for name, use in sorted(uses.items())}
        try:
            with open(args.report, "w") as stream:
                json.dump(figures, stream, indent=2)
                stream.write("\n")
        except OSError as error:
            stop(f"cannot write {args.report}: {error.strerror}")

    for fault in spares.faults:
        print(f"FAIL {fault}")
    if spares.faults:
        print(f"{args.level}: {len(spares.faults)} fault{'' if len(spares.faults) == 1 else 's'}")
        return 1
    print(f"PASS {args.level}: {len(cells)} spare cells in {len(groups)} groups, "
          f"every register within {args.reach:g} um of a group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
