#!/usr/bin/env python3
"""Set up a routed netlist of the top for the four-state reset bench that was written for its RTL."""

import argparse
import re
import sys
from pathlib import Path

from scan_chains import read_netlist, rewrite_pin, strip_comments, write_cells

ROUTED = "yuma_plu_routed"


# Each signal that the bench reads inside the top is, in the RTL, a vector whose
# bits connect to one pin of each slice. The shell rebuilds it from those pins.
def probes(bench, rtl_top):
    names = sorted(set(re.findall(r"\bdut\.(\w+)", strip_comments(Path(bench).read_text()))))
    text = strip_comments(Path(rtl_top).read_text())
    pins = re.findall(r"\bplu_slice\s+(u_slice(\d+))\s*\((.*?)\);", text, re.S)
    found = {}
    for name in names:
        declaration = re.search(r"^\s*(logic\b[^;]*?\b" + name + r")\s*;", text, re.M)
        bits = []
        for instance, index, connections in pins:
            for pin, signal in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\[\s*\d+\s*\]\s*\)", connections):
                if signal == name:
                    bits.append((int(index), instance, pin))
        if not declaration or len(bits) != len(pins) or not pins:
            return None, f"{name} is read by the bench but is no slice pin vector of the RTL top"
        found[name] = (declaration.group(1), sorted(bits))
    return found, None


def apply_case(path, text):
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] != "open" or len(words) != 3:
            sys.exit(f"{path}: cannot read {line}")
        name = words[1] if re.fullmatch(r"[A-Za-z_]\w*", words[1]) else "\\" + words[1]
        text = rewrite_pin(text, name, words[2], ["1'bx"])
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the top")
    parser.add_argument("--link", nargs="+", required=True, help="netlists of the hardened blocks")
    parser.add_argument("--package", required=True, help="the RTL package that the bench imports")
    parser.add_argument("--rtl-top", required=True, help="the top's RTL, which names the signals the bench reads")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="own models of the macros")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", help="a bad case that edits a copy of the routed top")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, *args.link, args.package, args.rtl_top, args.bench, *args.models]:
        if not Path(path).is_file():
            print(f"FAIL {path} is missing")
            return 1

    modules = {}
    text = Path(args.netlist).read_text()
    read_netlist(text, modules)
    if "yuma_plu" not in modules:
        print(f"FAIL no module yuma_plu in {args.netlist}")
        return 1
    for path in args.link:
        read_netlist(Path(path).read_text(), modules)
    top = modules["yuma_plu"]

    # cells from the kit, with the macros' own models
    masters = {master for module in modules.values() for master, _ in module.instances.values()} - set(modules)
    _, missing = write_cells(work / "cells.v", masters, args.cell_models, args.models)
    if missing:
        print(f"FAIL no model for {', '.join(sorted(missing)[:5])}")
        return 1

    # the routed top under another name, and a shell with the RTL's name around it
    routed, count = re.subn(r"^module\s+yuma_plu\b", f"module {ROUTED}", text, flags=re.M)
    if count != 1:
        print(f"FAIL {args.netlist} defines yuma_plu {count} times")
        return 1
    if args.case:
        routed = apply_case(args.case, routed)
    (work / f"{ROUTED}.v").write_text(routed)

    found, fault = probes(args.bench, args.rtl_top)
    if fault:
        print(f"FAIL {fault}")
        return 1
    lines = ["module yuma_plu", "  import plu_pkg::*;", "("]
    ports = []
    for port, direction in top.ports.items():
        width = "[{}:{}] ".format(*top.ranges[port]) if port in top.ranges else ""
        ports.append(f"  {direction} wire {width}{port}")
    lines += [",\n".join(ports), ");", "", f"  {ROUTED} routed (.*);", ""]
    for name, (declaration, bits) in found.items():
        lines.append(f"  {declaration};")
        for index, instance, pin in bits:
            if instance not in top.instances:
                print(f"FAIL the routed top has no {instance}")
                return 1
            lines.append(f"  assign {name}[{index}] = routed.{instance}.{pin};")
        lines.append("")
    lines.append("endmodule")
    (work / "yuma_plu_shell.sv").write_text("\n".join(lines) + "\n")

    files = [work / "cells.v", *(Path(model).resolve() for model in args.models), Path(args.package).resolve(),
             *(Path(path).resolve() for path in args.link), work / f"{ROUTED}.v", work / "yuma_plu_shell.sv",
             Path(args.bench).resolve()]
    (work / "files.f").write_text("\n".join(str(path) for path in files) + "\n")
    print(f"reset run of {args.netlist}: {len(masters)} cell types, "
          f"{sum(len(bits) for _, bits in found.values())} slice pins read through the shell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
