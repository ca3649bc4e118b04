#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist in simulation and time its return."""

import argparse
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?"
                   r"|\d*\s*'[sS]?[bBhHdD]\s*[0-9a-fA-FxXzZ_?]+"
                   r"|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*(?::\s*\d+\s*)?\])?|[{},]")
# bits of compared pattern that a chain must return exactly, beyond its length
WINDOW = 80


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}
        self.drivers = None
        self.inputs = None

    def expand(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def input_bits(self):
        if self.inputs is None:
            self.inputs = {bit: (port, position) for port, direction in self.ports.items()
                           if direction == "input" for position, bit in enumerate(self.expand(port))}
        return self.inputs


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def constant_bits(token):
    match = re.match(r"(\d*)\s*'[sS]?([bBhHdD])\s*(\S+)", token)
    width, base, digits = match.groups()
    digits = digits.replace("_", "").lower()
    if base.lower() == "b":
        value = digits
    elif base.lower() == "h":
        value = "".join(f"{int(digit, 16):04b}" if digit not in "xz?" else digit * 4 for digit in digits)
    else:
        value = f"{int(digits):b}"
    width = int(width) if width else len(value)
    value = value.rjust(width, "0" if value[0] in "01" else value[0])[-width:]
    return [f"1'b{bit}" for bit in value]


def expression_bits(module, text):
    bits = []
    for token in TOKEN.findall(text):
        if token in "{},":
            continue
        if "'" in token:
            bits.extend(constant_bits(token))
            continue
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?$", token)
        name, high, low = match.groups()
        if high is None:
            bits.extend(module.expand(name))
        elif low is None:
            bits.append(f"{name}[{high}]")
        else:
            high, low = int(high), int(low)
            step = -1 if high >= low else 1
            bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
    return bits


def read_netlist(text, modules):
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", strip_comments(text), re.S):
        module = Module(match.group(1))
        statements = [s.strip() for s in match.group(3).split(";")]
        for statement in statements:
            declaration = re.match(r"(input|output|inout|wire)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                                   statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in re.findall(r"\\\S+|[A-Za-z_][\w$]*", names):
                    if high is not None:
                        module.ranges[name] = (int(high), int(low))
                    if kind != "wire":
                        module.ports[name] = kind
        for statement in statements:
            if not statement or re.match(r"(input|output|inout|wire)\b", statement):
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                targets = expression_bits(module, assign.group(1))
                sources = expression_bits(module, assign.group(2))
                module.assigns.update(zip(targets, sources[-len(targets):]))
                continue
            instance = re.match(r"(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
            if not instance:
                sys.exit(f"cannot read netlist statement in {module.name}: {statement[:80]}")
            master, name, connections = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                pins[pin] = expression_bits(module, expression)
            module.instances[name] = (master, pins)
        modules[module.name] = module
    return modules


def read_models(paths):
    blocks, outputs, primitives = {}, {}, {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for match in re.finditer(r"`ifdef\s+(\w+)\s*`else\s*`define\s+\w+\s*(primitive\s+(\w+).*?endprimitive)\s*`endif",
                                 text, re.S):
            primitives.setdefault(match.group(3), match.group(2))
        for match in re.finditer(r"\bmodule\s+(\w+)\s*[(#;].*?\bendmodule", text, re.S):
            blocks[match.group(1)] = match.group(0)
            found = []
            for declaration in re.findall(r"\boutput\b([^;]*?)(?:;|\)\s*;|,\s*(?=input|output))",
                                          match.group(0)):
                found.extend(name for name in re.findall(r"[A-Za-z_]\w*", declaration)
                             if name not in ("logic", "reg", "wire"))
            outputs[match.group(1)] = found
    return blocks, outputs, primitives


def write_cells(path, masters, kit_dir, own_models):
    kit_blocks, kit_outputs, primitives = read_models(sorted(Path(kit_dir).glob("asap7sc7p5t_*.v")))
    own_blocks, own_outputs, _ = read_models(own_models)
    outputs = dict(own_outputs)
    text = ["`timescale 1ns/10ps", ""] + list(primitives.values())
    missing = []
    for master in sorted(masters):
        if master in own_blocks:
            continue
        base = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if PHYSICAL.match(master):
            text.append(f"module {master};\nendmodule")
            outputs[master] = []
        elif base in kit_blocks:
            block = re.sub(r"^module\s+\w+", f"module {master}", kit_blocks[base])
            # A flop's output moves 10 ps after its clock, so that clock buffers of a
            # routed netlist, which switch in zero time, never race the scan data.
            block = re.sub(r"\bbuf\s*\((Q|QN)\s*,", r"buf #0.01 (\1,", block)
            text.append(block)
            outputs[master] = kit_outputs[base]
        else:
            missing.append(master)
    Path(path).write_text("\n\n".join(text) + "\n")
    return outputs, missing


def read_settings(path):
    text = Path(path).read_text()
    settings = {}
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for end, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    break
            settings[match.group(1)] = rest[1:end]
        else:
            settings[match.group(1)] = rest.split()[0]
    return settings


class Design:
    def __init__(self, modules, outputs, top):
        self.modules = modules
        self.outputs = outputs
        self.top = top
        self.cache = {}

    def drivers(self, module):
        if module.drivers is None:
            module.drivers = {}
            for name, (master, pins) in module.instances.items():
                if master in self.modules:
                    sub = self.modules[master]
                    driven = [pin for pin, direction in sub.ports.items() if direction == "output"]
                else:
                    driven = self.outputs.get(master, [])
                for pin in driven:
                    for position, bit in enumerate(pins.get(pin, [])):
                        module.drivers[bit] = (name, pin, position)
        return module.drivers

    def scan_flops(self, name):
        module = self.modules[name]
        count = 0
        for master, _ in module.instances.values():
            if master in self.modules:
                count += self.scan_flops(master)
            elif SCAN_FLOP.match(master):
                count += 1
        return count

    # walk back from an output bit through flops, buffers, inverters and
    # sub-blocks to the input port that feeds the chain
    def trace(self, name, bit):
        key = (name, bit)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[name]
        drivers = self.drivers(module)
        inputs = module.input_bits()
        flops, inversions, seen = [], 0, set()
        result = None
        while result is None:
            if bit in seen:
                result = (None, f"loop at net {bit}")
                break
            seen.add(bit)
            if bit in inputs:
                result = (bit, None)
            elif bit in module.assigns:
                bit = module.assigns[bit]
            elif bit not in drivers:
                result = (None, f"net {bit} has no driver")
            else:
                instance, pin, position = drivers[bit]
                master, pins = module.instances[instance]
                if master in self.modules:
                    sub = self.modules[master]
                    sub_flops, sub_inversions, start, fault = self.trace(master, sub.expand(pin)[position])
                    flops.extend((f"{instance}/{scope}" if scope else instance, local)
                                 for scope, local in sub_flops)
                    inversions += sub_inversions
                    if fault:
                        result = (None, f"{instance}: {fault}")
                    else:
                        port, index = sub.input_bits()[start]
                        bit = (pins.get(port) or [None] * (index + 1))[index]
                        if bit is None:
                            result = (None, f"{instance} pin {port} is open")
                elif SCAN_FLOP.match(master) and pin == "QN":
                    flops.append(("", instance))
                    inversions += 1
                    bit = (pins.get("SI") or [None])[0]
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y":
                    inversions += 1 if INVERTER.match(master) else 0
                    bit = (pins.get("A") or [None])[0]
                else:
                    result = (None, f"net {bit} is driven by {instance} ({master}) pin {pin}")
                if bit is None and result is None:
                    result = (None, f"{instance} has an open input on the chain")
        start, fault = result
        self.cache[key] = (flops[::-1], inversions, start, fault)
        return self.cache[key]


def chains_of(design, settings):
    chains = re.findall(r"\{(\S+) (\S+)\}", settings["scan_chains"])
    per_slice = int(settings.get("slice_chains", 0))
    top = design.modules[design.top]
    for name, (master, _) in sorted(top.instances.items()):
        index = re.match(r"u_slice(\d+)$", name)
        if master in design.modules and index and per_slice:
            base = int(index.group(1)) * per_slice
            chains.extend((f"scan_in[{base + k}]", f"scan_out[{base + k}]") for k in range(per_slice))
    return sorted(chains, key=lambda pair: int(re.search(r"\d+", pair[1]).group()))


def find_instance(text, name):
    pattern = re.compile(r"(^|\n)[ \t]*(\S+)[ \t]+" + re.escape(name) + r"\s*\(.*?\)\s*;", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"instance {name} not found in the netlist")
    return match


def bit_text(bit):
    return bit + " " if bit.startswith("\\") else bit


def rewrite_pin(text, name, pin, bits):
    match = find_instance(text, name)
    statement = match.group(0)
    value = ", ".join(bit_text(bit) for bit in bits)
    if len(bits) > 1:
        value = "{" + value + "}"
    new, count = re.subn(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({value})", statement, count=1)
    if count == 0:
        sys.exit(f"instance {name} has no pin {pin}")
    return text[:match.start()] + new + text[match.end():]


def apply_case(path, texts, owners, design, traced):
    level = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "level":
            level = words[1]
            continue
        flops = traced.get(words[1], ([],))[0]
        if words[0] == "cut":
            position = int(words[2])
            scope, name = flops[position - 1]
            module = owner_module(design, scope)
            texts[owners[module]] = rewrite_pin(texts[owners[module]], name, "SI", [])
        elif words[0] == "swap":
            first, second = (flops[int(word) - 1] for word in words[2:4])
            module = owner_module(design, first[0])
            if module != owner_module(design, second[0]):
                sys.exit(f"{path}: the two flops lie in different blocks")
            top = design.modules[module]
            first_name, second_name = first[1], second[1]
            first_in = top.instances[first_name][1]["SI"]
            second_in = top.instances[second_name][1]["SI"]
            text = rewrite_pin(texts[owners[module]], first_name, "SI", second_in)
            texts[owners[module]] = rewrite_pin(text, second_name, "SI", first_in)
        elif words[0] == "exchange":
            instance, first_pin, second_pin = words[1:4]
            pins = design.modules[design.top].instances[instance][1]
            port, first_index = re.match(r"(\w+)\[(\d+)\]", first_pin).groups()
            second_index = int(re.match(r"\w+\[(\d+)\]", second_pin).group(1))
            bits = list(pins[port])
            width = len(bits)
            a, b = width - 1 - int(first_index), width - 1 - second_index
            bits[a], bits[b] = bits[b], bits[a]
            owner = owners[design.top]
            texts[owner] = rewrite_pin(texts[owner], instance, port, bits)
        else:
            sys.exit(f"{path}: unknown edit {words[0]}")
    return level


def owner_module(design, scope):
    module = design.top
    for step in scope.split("/") if scope else []:
        module = design.modules[module].instances[step][0]
    return module


def measure(sent, received):
    cycles = len(sent)
    matches = []
    for delay in range(1, cycles - WINDOW + 1):
        seen = received[delay:]
        if "x" in seen or "z" in seen:
            continue
        plain = sent[:cycles - delay]
        inverted = plain.translate(str.maketrans("01", "10"))
        if seen == plain:
            matches.append((delay, 0))
        elif seen == inverted:
            matches.append((delay, 1))
    return matches


def describe(received):
    tail = received[-WINDOW:]
    if set(tail) <= {"x", "z"}:
        return "unknown (x)"
    if len(set(tail)) == 1:
        return f"stuck at {tail[0]}"
    return "bits that follow no delay of the input"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="top module of the netlist")
    parser.add_argument("netlist")
    parser.add_argument("--link", nargs="*", default=[], help="netlists of the hardened blocks it instantiates")
    parser.add_argument("--settings", required=True, help="the level's flow settings, which list the chains")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="own models of macros and special cells")
    parser.add_argument("--bench", required=True, help="the shift testbench")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {args} in place of its inputs")
    parser.add_argument("--case", help="a bad case that edits a copy of the netlists")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    # the simulator runs inside the work folder, so every path it gets is absolute
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sources = [args.netlist] + args.link
    texts = {path: Path(path).read_text() for path in sources}
    modules, owners = {}, {}
    for path in sources:
        before = set(modules)
        read_netlist(texts[path], modules)
        owners.update({name: path for name in set(modules) - before})
    if args.level not in modules:
        sys.exit(f"no module {args.level} in {args.netlist}")

    masters = {master for module in modules.values() for master, _ in module.instances.values()} - set(modules)
    outputs, missing = write_cells(work / "cells.v", masters, args.cell_models, args.models)
    if missing:
        print(f"FAIL no model for {', '.join(sorted(missing)[:5])}")
        return 1
    design = Design(modules, outputs, args.level)
    settings = read_settings(args.settings)
    chains = chains_of(design, settings)
    top = modules[args.level]

    if args.case:
        traced = {scan_out: design.trace(args.level, scan_out) for _, scan_out in chains}
        level = apply_case(args.case, texts, owners, design, traced)
        if level != args.level:
            sys.exit(f"{args.case} is a case of {level}, not {args.level}")
        for position, path in enumerate(list(sources)):
            copy = work / f"edited{position}_{Path(path).name}"
            copy.write_text(texts[path])
            sources[position] = str(copy)
        modules = {}
        for path in sources:
            read_netlist(Path(path).read_text(), modules)
        design = Design(modules, outputs, args.level)
        top = modules[args.level]

    # static trace, which sizes the run and gives the expected lengths
    faults = []
    traced = {}
    for scan_in, scan_out in chains:
        flops, inversions, start, fault = design.trace(args.level, scan_out)
        if fault is None and start != scan_in:
            fault = f"starts at {start}"
        traced[scan_out] = (flops, inversions, fault)
    total = design.scan_flops(args.level)
    longest = max([len(flops) for flops, _, fault in traced.values() if fault is None]
                  + [-(-total // len(chains))])
    cycles = longest + WINDOW + 16

    width = len(top.expand("scan_in"))
    rng = random.Random(args.seed)
    sent = {scan_out: "".join(rng.choice("01") for _ in range(cycles)) for _, scan_out in chains}
    index = {port: int(re.search(r"\[(\d+)\]", port).group(1)) for chain in chains for port in chain}
    with open(work / "pattern.mem", "w") as stream:
        for cycle in range(cycles):
            word = ["0"] * 64
            for scan_in, scan_out in chains:
                word[63 - index[scan_in]] = sent[scan_out][cycle]
            stream.write("".join(word) + "\n")

    # wrapper that holds every other input low and leaves other outputs open
    connections = []
    for port, direction in top.ports.items():
        if port == "clk" or port == "scan_en" or port == "test_mode":
            connections.append(f"    .{port}({port})")
        elif port == "scan_in":
            connections.append(f"    .scan_in(scan_in[{width - 1}:0])")
        elif port == "scan_out":
            connections.append(f"    .scan_out(scan_out[{width - 1}:0])")
        elif direction == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    wrapper = [
        "module scan_level (",
        "  input clk,",
        "  input scan_en,",
        "  input test_mode,",
        "  input [63:0] scan_in,",
        "  output [63:0] scan_out",
        ");",
        "",
        f"  assign scan_out[63:{width}] = '0;" if width < 64 else "",
        f"  {args.level} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "endmodule",
    ]
    (work / "scan_level.sv").write_text("\n".join(wrapper) + "\n")
    files = [str(work / "cells.v")] + [str(Path(m).resolve()) for m in args.models]
    files += [str(Path(s).resolve()) for s in reversed(sources)]
    files += [str(work / "scan_level.sv"), str(Path(args.bench).resolve())]
    (work / "files.f").write_text("\n".join(files) + "\n")
    record = work / "scan_out.txt"
    if record.exists():
        record.unlink()
    plusargs = f"+pattern={work / 'pattern.mem'} +record={record} +cycles={cycles}"
    command = args.simulate.format(files=work / "files.f", top="scan_tb", args=plusargs)
    started = time.time()
    with open(work / "simulation.log", "w") as log:
        status = subprocess.call(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, cwd=work)
    seconds = time.time() - started
    print(f"{args.level}: {len(chains)} chains, {total} scan flops, {cycles} shift cycles, "
          f"simulation {seconds:.0f} s")
    if status != 0 or not record.exists():
        print(f"FAIL the simulation ended with status {status}; see {work / 'simulation.log'}")
        return 1
    rows = [line.strip() for line in record.read_text().splitlines() if line.strip()]
    if len(rows) != cycles:
        print(f"FAIL the simulation recorded {len(rows)} of {cycles} cycles")
        return 1

    shifted_total = 0
    print(f"{'chain':<28} {'traced':>7} {'shifted':>8} {'inverts':>8}  result")
    for scan_in, scan_out in chains:
        flops, inversions, fault = traced[scan_out]
        received = "".join(row[63 - index[scan_out]].lower() for row in rows)
        matches = measure(sent[scan_out], received)
        shifted, inverted = matches[0] if len(matches) == 1 else (None, None)
        problems = []
        if not matches:
            problems.append(f"{scan_out} returns {describe(received)}")
        elif len(matches) > 1:
            problems.append(f"{scan_out} matches {len(matches)} delays")
        else:
            shifted_total += shifted
            if not fault and shifted != len(flops):
                problems.append(f"shifted {shifted} cycles, {len(flops)} flops traced")
            if not fault and inverted != inversions % 2:
                problems.append("returns the pattern with the wrong polarity")
        if fault:
            problems.append(f"trace: {fault}")
        print(f"{scan_in + ' -> ' + scan_out:<28} {len(flops) if not fault else '-':>7} "
              f"{shifted if shifted is not None else '-':>8} "
              f"{('yes' if inverted else 'no') if inverted is not None else '-':>8}  "
              f"{'pass' if not problems else 'FAIL'}")
        faults.extend(f"{scan_in} -> {scan_out}: {problem}" for problem in problems)

    names = [flop for flops, _, fault in traced.values() if not fault for flop in flops]
    if len(names) != len(set(names)):
        faults.append(f"{len(names) - len(set(names))} flops lie on two chains")
    if shifted_total != total:
        faults.append(f"the chains shift through {shifted_total} of {total} scan flops")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{args.level}: {'pass' if not faults else f'{len(faults)} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
