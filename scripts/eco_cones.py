#!/usr/bin/env python3
"""Cones of logic that a functional ECO brings into a routed design.

Both netlists come from synthesis with the same settings, so registers keep
their names, but the mapper may build unchanged logic anew. A register of the
new netlist that the old one lacks is new, and a register of both whose data
input computes another function of the same leaves, over random patterns, is
changed. A change that the patterns miss shows in the equivalence check of the
result. The gates of the new and changed registers' input cones are written out
for the layout script, with each leaf named by the register pin, block pin or
port that drives it in the old design.
"""

import argparse
import gzip
import random
import re
import sys

sys.setrecursionlimit(1000000)

REGISTER = re.compile(r"^(DFF|SDF)")
BLOCKS = ("plu_slice", "fakeram")
PATTERNS = 1 << 14


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = None
            pin = None
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(text, cell, "eval")
    return functions
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def read_netlist(path):
    text = open(path).read()
    module = text[text.index("module "):]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", module, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    cells = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(module):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", body):
            value = value.strip()
            if value.startswith("{"):
                bits = [bit.strip() for bit in value[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit.lstrip("\\").strip()
            elif value:
                pins[pin] = value.lstrip("\\")
        cells[name] = (master, pins)
    if re.search(r"^\s*assign\s", module, re.M):
        raise SystemExit(f"{path}: assign statements are not read")
    return ports, cells


class Netlist:
    def __init__(self, path):
        self.ports, self.cells = read_netlist(path)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.drives(master, pin):
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.values = {}

    @staticmethod
    def drives(master, pin):
        if master.startswith(BLOCKS):
            return not re.match(r"^(clk|rst_n|req_valid|req_data|wake_credit|scan_en|test_mode|scan_in)\b", pin)
        return pin in OUTPUT_PINS

    def is_register(self, name):
        return bool(REGISTER.match(self.cells[name][0]))

    def is_gate(self, name):
        master = self.cells[name][0]
        return not REGISTER.match(master) and not master.startswith(BLOCKS)

    def leaf(self, net):
        if self.ports.get(net) == "input":
            return ("port", net)
        if net not in self.driver:
            raise SystemExit(f"net {net} has no driver")
        name, pin = self.driver[net]
        if self.is_gate(name):
            return None
        return ("pin", name, pin)

    def value(self, net, functions, leaves):
        if net in self.values:
            return self.values[net]
        leaf = self.leaf(net)
        if leaf is not None:
            key = ":".join(leaf)
            if key not in leaves:
                leaves[key] = random.Random(key).getrandbits(PATTERNS)
            result = leaves[key]
        else:
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if (master, pin) not in functions:
                raise SystemExit(f"no function for {master}/{pin}")
            inputs = {p: self.value(n, functions, leaves) for p, n in pins.items() if not self.drives(master, p)}
            result = eval(functions[(master, pin)], {}, inputs) & ((1 << PATTERNS) - 1)
        self.values[net] = result
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release netlist from synthesis")
    parser.add_argument("--new", required=True, help="patched netlist from synthesis")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell views with functions")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    leaves = {}

    old = Netlist(args.old)
    new = Netlist(args.new)

    old_registers = {name for name in old.cells if old.is_register(name)}
    new_registers = sorted(name for name in new.cells if new.is_register(name) and name not in old_registers)
    removed = sorted(name for name in old_registers if name not in new.cells)
    if removed:
        raise SystemExit(f"registers of the release are gone: {removed[:5]}")

    # registers whose data input is built differently
    changed = []
    for name in sorted(old_registers):
        master, pins = new.cells[name]
        old_master, old_pins = old.cells[name]
        if re.sub(r"x\d+", "", master) != re.sub(r"x\d+", "", old_master):
            raise SystemExit(f"register {name} changed cell: {old_master} to {master}")
        if new.value(pins["D"], functions, leaves) != old.value(old_pins["D"], functions, leaves):
            changed.append(name)

    # blocks and output ports must keep their cones
    for name, (master, pins) in new.cells.items():
        if master.startswith(BLOCKS):
            for pin, net in pins.items():
                if not new.drives(master, pin) and \
                        new.value(net, functions, leaves) != old.value(old.cells[name][1][pin], functions, leaves):
                    raise SystemExit(f"input {name}/{pin} of a block changed")

    # gates of the cones
    gates = []
    seen = set()
    internal = {}

    def net_name(net):
        if net not in internal:
            internal[net] = f"{args.prefix}net_{len(internal)}"
        return internal[net]

    def reference(net):
        leaf = new.leaf(net)
        if leaf is not None and not (leaf[0] == "pin" and leaf[1] in new_registers):
            return leaf
        if leaf is None:
            collect(new.driver[net][0])
        return ("net", net_name(net))

    def collect(name):
        if name in seen:
            return
        seen.add(name)
        master, pins = new.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if new.drives(master, pin):
                connections.append((pin, ("net", net_name(net))))
            else:
                connections.append((pin, reference(net)))
        gates.append((f"{args.prefix}cell_{len(gates)}", master, connections))

    registers = []
    for name in new_registers:
        master, pins = new.cells[name]
        registers.append((name, master, pins["D"], pins.get("QN")))
    for name in new_registers:
        master, pins = new.cells[name]
        if "QN" in pins:
            net_name(pins["QN"])
    data = {}
    for name in new_registers + changed:
        data[name] = reference(new.cells[name][1]["D"])

    def tcl(ref):
        return "{" + " ".join(ref) + "}"

    with open(args.out, "w") as out:
        out.write(f"# written by scripts/eco_cones.py from {args.new} against {args.old}\n")
        out.write("set eco_new_registers {\n")
        for name, master, d, qn in registers:
            out.write(f"  {{{{{name}}} {master} {tcl(data[name])} {tcl(('net', net_name(qn)))}}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for name in changed:
            out.write(f"  {{{{{name}}} {tcl(data[name])}}}\n")
        out.write("}\n")
        out.write("set eco_gates {\n")
        for name, master, connections in gates:
            pins = " ".join(f"{pin} {tcl(ref)}" for pin, ref in connections)
            out.write(f"  {{{name} {master} {{{pins}}}}}\n")
        out.write("}\n")
    print(f"new registers {len(registers)}, changed registers {len(changed)}, gates {len(gates)}")
    for name in changed:
        print(f"changed {name}")


if __name__ == "__main__":
    main()
