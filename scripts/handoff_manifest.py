#!/usr/bin/env python3
"""Write the hand-off folder with its manifest, check a written folder, or make a bad copy of one."""

import argparse
import csv
import hashlib
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

MANIFEST = "manifest.tsv"
README = "README.txt"
COLUMNS = ("file", "level", "stage", "bytes", "sha1")
SLICE_INSTANCES = [f"u_slice{index}" for index in range(8)]

# commands that would make an SDC read another file
READING = {"source", "read_sdc", "read_verilog", "read_liberty", "read_spef", "read_lef", "read_db",
           "package", "load", "exec", "open", "cd", "glob", "include"}
OUTSIDE = re.compile(r"(?:^|[\s{}\[\]\"'=])(/|~|\.\./|\$env\b|\$::env\b)")

FOLDER_NOTES = """\
Yuma-PLU hand-off views
=======================

The manifest ({manifest}) lists every file with its level, the make target
that built it, its size and its SHA-1, under the commit of the build.

Netlist: yuma_plu.v holds the routed netlists of the top (module yuma_plu) and
of the slice (module plu_slice), each defined once. Link yuma_plu.

Parasitics: one SPEF a level. The kit has one set of extraction rules, so each
file serves the slow and the fast corner alike. Read them as

    read_spef yuma_plu.spef
{slice_lines}

Constraints: one SDC a level, mode (func, shift) and corner (slow, fast),
written after the mode's constraints were read, with every value resolved.
They source no file. Port delays hang on the register nearest the mean clock
arrival at that corner, which differs between corners. The slice's files come
from its own routed database. The top's come from both levels linked as one
design, as yuma_plu.v and the SPEF files link them, and they repeat the 10%
derates of the slices' SRAMs, so a flat run of the unit needs no other file.

Models: yuma_plu.lef and yuma_plu_{{slow,typical,fast}}.lib model the unit,
plu_slice.lef and plu_slice_{{slow,typical,fast}}.lib the slice.

Documents: budgets.rst (slice port budgets), bus_plan.rst and bus_plan.txt
(bus plan and its tables from the flat timing of the routed views).
"""

SPARE_NOTES = """
Spares: {names} list each level's spare cells, one row a cell, with its
instance, cell, group, placement origin in um, orientation and tie net. A
metal-only change takes its cells from them by name, and its own inventory
adds a column, use, with the register or net that each used spare now makes.
"""
MASK_NOTES = """
Masks: masks.txt is the comparison of this release's merged top GDS with its
base's, layer by layer. Only the layers it lists as differing need new masks.
"""
INVENTORY_COLUMNS = ["instance", "cell", "group", "x_um", "y_um", "orient", "tie_net"]


def sha1(path):
    digest = hashlib.sha1()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        sys.exit("handoff: git rev-parse HEAD failed: " + head.stderr.strip())
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout
    return head.stdout.strip() + (" dirty" if changes.strip() else "")


def write_manifest(folder, rows, revision):
    lines = [f"# commit {revision}", "\t".join(COLUMNS)]
    for name, level, stage in rows:
        path = folder / name
        lines.append("\t".join((name, level, stage, str(path.stat().st_size), sha1(path))))
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")


def read_manifest(folder):
    path = folder / MANIFEST
    if not path.exists():
        return None, {}
    revision = None
    entries = {}
    for line in path.read_text().splitlines():
        if line.startswith("# commit "):
            revision = line[len("# commit "):]
            continue
        fields = line.split("\t")
        if fields[0] == COLUMNS[0] or not line.strip():
            continue
        if len(fields) != len(COLUMNS):
            entries.setdefault("", []).append(line)
            continue
        entries[fields[0]] = dict(zip(COLUMNS, fields))
    return revision, entries


def collect(args):
    folder = Path(args.out)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    rows = []
    for name, level, stage, source in args.view:
        if not Path(source).is_file() or Path(source).stat().st_size == 0:
            sys.exit(f"handoff: {source} is missing or empty")
        shutil.copyfile(source, folder / name)
        rows.append((name, level, stage))
    slice_lines = "\n".join(f"    read_spef -path {instance} plu_slice.spef" for instance in SLICE_INSTANCES)
    notes = FOLDER_NOTES.format(manifest=MANIFEST, slice_lines=slice_lines)
    inventories = [name for name, _, _ in rows if name.endswith(".spares.csv")]
    if inventories:
        notes += SPARE_NOTES.format(names=" and ".join(inventories))
    if any(name == "masks.txt" for name, _, _ in rows):
        notes += MASK_NOTES
    (folder / README).write_text(notes)
    rows.append((README, "yuma_plu", "handoff"))
    write_manifest(folder, rows, commit())
    print(f"handoff: {len(rows)} files in {folder}, listed in {folder / MANIFEST}")


def tcl_commands(text):
    command = ""
    for line in text.splitlines():
        if line.lstrip().startswith("#") and not command:
            continue
        command += line
        if command.endswith("\\"):
            command = command[:-1] + " "
            continue
        if command.strip():
            yield command.strip()
        command = ""
    if command.strip():
        yield command.strip()


def check_sdc(name, text, faults):
    if not any(command.startswith("create_clock ") for command in tcl_commands(text)):
        faults.append(f"{name}: no clock is created")
    for number, line in enumerate(text.splitlines(), 1):
        if OUTSIDE.search(line):
            faults.append(f"{name}:{number}: names a path outside the folder: {line.strip()[:100]}")
    for command in tcl_commands(text):
        for part in re.split(r"[;\[]", command):
            words = part.split()
            if words and words[0] in READING:
                faults.append(f"{name}: reads another file: {part.strip()[:100]}")


def option(command, flag):
    found = re.search(rf"\s{flag}\s+(\[[^\]]*\]|\{{[^}}]*\}}|\S+)", command)
    return found.group(1) if found else None


def objects(text):
    return " ".join(re.sub(r"[{}\[\]]", " ", text).split())


def clock_periods(name, text, faults):
    created = {}
    targets = {}
    generated = []
    for command in tcl_commands(text):
        words = command.split()
        if words[0] == "create_clock":
            clock = option(command, "-name")
            period = option(command, "-period")
            target = re.findall(r"\[[^\]]*\]", command)
            if clock is None or not re.fullmatch(r"[0-9.]+", period or ""):
                faults.append(f"{name}: a clock without a name or a plain period: {command[:100]}")
                continue
            created[clock] = float(period)
            if target:
                targets[objects(target[-1])] = clock
        elif words[0] == "create_generated_clock":
            generated.append(command)
    # a generated clock may hang on another generated one, so it is resolved in turns
    while generated:
        left = []
        for command in generated:
            master = option(command, "-master_clock") or targets.get(objects(option(command, "-source") or ""))
            if master not in created:
                left.append(command)
                continue
            if option(command, "-edges") is not None:
                faults.append(f"{name}: a clock given by its edges, whose period is not read: {command[:100]}")
                continue
            divide = float(option(command, "-divide_by") or 1)
            multiply = float(option(command, "-multiply_by") or 1)
            created[option(command, "-name")] = created[master] * divide / multiply
            target = re.findall(r"\[[^\]]*\]", command)
            if target:
                targets[objects(target[-1])] = option(command, "-name")
        if len(left) == len(generated):
            for command in left:
                faults.append(f"{name}: no master clock found for {command[:100]}")
            break
        generated = left
    return created


def check_periods(name, text, expected, faults):
    view = name[:-len(".sdc")].rsplit("_", 1)[0]
    if view not in expected:
        faults.append(f"{name}: no clock period is expected for {view}")
        return {}
    periods = clock_periods(name, text, faults)
    for clock in list(periods) + [clock for clock in expected[view] if clock not in periods]:
        if clock not in periods:
            faults.append(f"{name}: creates no clock {clock}, which the release times at "
                          f"{expected[view][clock]:g} ps")
        elif clock not in expected[view]:
            faults.append(f"{name}: creates clock {clock}, which the release does not have")
        elif abs(periods[clock] - expected[view][clock]) > 0.001:
            faults.append(f"{name}: {clock} has a period of {periods[clock]:g} ps, "
                          f"not {expected[view][clock]:g} ps")
    return periods


def check_netlist(name, text, faults):
    modules = re.findall(r"^\s*module\s+([\w$\\]+)", text, re.M)
    for module in ("yuma_plu", "plu_slice"):
        if modules.count(module) != 1:
            faults.append(f"{name}: module {module} is defined {modules.count(module)} times, not once")
    for module in sorted(set(modules) - {"yuma_plu", "plu_slice"}):
        faults.append(f"{name}: holds module {module}, which is no level of the design")
    instances = re.findall(r"^\s*plu_slice\s+(\S+)\s*\(", text, re.M)
    if sorted(instances) != SLICE_INSTANCES:
        faults.append(f"{name}: plu_slice instances are {', '.join(instances) or 'none'}, "
                      f"not {', '.join(SLICE_INSTANCES)}")


def check_inventory(name, text, faults):
    rows = list(csv.reader(text.splitlines()))
    if not rows or rows[0] not in (INVENTORY_COLUMNS, INVENTORY_COLUMNS + ["use"]):
        faults.append(f"{name}: header is not {','.join(INVENTORY_COLUMNS)}, with or without use")
        return
    columns = rows[0]
    if len(rows) < 2:
        faults.append(f"{name}: lists no spare cell")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns) or not re.fullmatch(r"spare_g\d+_[a-z]+\d+", row[0]) \
                or (len(columns) > len(INVENTORY_COLUMNS) and not re.fullmatch(r"|(register|net) \S+", row[-1])):
            faults.append(f"{name}:{number}: unparsed line: {','.join(row)[:100]}")
            continue
        try:
            float(row[3]), float(row[4])
        except ValueError:
            faults.append(f"{name}:{number}: location is not a number: {row[3]} {row[4]}")


def check_gds(path, faults):
    try:
        import klayout.db as db
    except ImportError as error:
        faults.append(f"{path.name}: KLayout's module cannot be loaded ({error})")
        return
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["yuma_plu"]:
        faults.append(f"{path.name}: top cells are {', '.join(tops) or 'none'}, not yuma_plu")
        return
    top = layout.cell("yuma_plu")
    slice_cell = layout.cell("plu_slice")
    if slice_cell is None:
        faults.append(f"{path.name}: holds no plu_slice cell")
        return
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == "plu_slice")
    shapes = sum(slice_cell.shapes(layer).size() for layer in layout.layer_indexes())
    children = sum(1 for _ in slice_cell.each_inst())
    print(f"{path.name}: plu_slice placed {placed} times in yuma_plu, with {shapes} shapes "
          f"and {children} cell instances of its own")
    if placed != len(SLICE_INSTANCES):
        faults.append(f"{path.name}: plu_slice is placed {placed} times, not {len(SLICE_INSTANCES)}")
    if shapes == 0 or children == 0:
        faults.append(f"{path.name}: the plu_slice cell is empty")


def check(args):
    folder = Path(args.dir)
    if not folder.is_dir():
        print(f"FAIL {folder} is not a folder")
        sys.exit(1)
    faults = []
    expected = {}
    for view, clock, period in args.period:
        expected.setdefault(view, {})[clock] = float(period)
    revision, entries = read_manifest(folder)
    if revision is None:
        faults.append(f"{MANIFEST} is missing or names no commit")
    for line in entries.pop("", []):
        faults.append(f"{MANIFEST}: unparsed line: {line[:100]}")

    listed = [view[0] for view in args.view] + [README]
    for name in listed:
        if name not in entries:
            faults.append(f"{name} is not in the manifest")
        if not (folder / name).is_file():
            faults.append(f"{name} is not in the folder")
    for name, entry in entries.items():
        path = folder / name
        if not path.is_file():
            if name in listed:
                continue
            faults.append(f"{name} is in the manifest but not in the folder")
        elif str(path.stat().st_size) != entry["bytes"] or sha1(path) != entry["sha1"]:
            faults.append(f"{name} differs from its manifest entry")
    for path in sorted(folder.iterdir()):
        if path.name not in entries and path.name != MANIFEST:
            faults.append(f"{path.name} is in the folder but not in the manifest")

    periods = {}
    for name in entries:
        path = folder / name
        if not path.is_file():
            continue
        if name.endswith(".sdc"):
            check_sdc(name, path.read_text(), faults)
            for clock, period in check_periods(name, path.read_text(), expected, faults).items():
                periods.setdefault((clock, period), []).append(name)
        elif name.endswith(".v"):
            check_netlist(name, path.read_text(), faults)
        elif name.endswith(".spares.csv"):
            check_inventory(name, path.read_text(), faults)
        elif name.endswith(".spef"):
            design = re.search(r'^\*DESIGN\s+"([^"]+)"', path.read_text(errors="replace")[:4096], re.M)
            if not design or design.group(1) != Path(name).stem:
                faults.append(f"{name}: describes {design.group(1) if design else 'no design'}")
        elif name.endswith(".gds") and not args.skip_gds:
            check_gds(path, faults)
        elif name == "masks.txt":
            lines = path.read_text().splitlines()
            if not any(line.startswith("PASS ") for line in lines) or any(line.startswith("FAIL ") for line in lines):
                faults.append(f"{name}: the mask comparison did not pass")

    print(f"{len(entries)} files in the manifest of commit {revision}")
    for (clock, period), names in sorted(periods.items()):
        print(f"{clock} at {period:g} ps in {len(names)} SDC files")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(1)
    print(f"handoff folder {folder}: pass")


def make_bad(args):
    source = Path(args.dir)
    folder = Path(args.to)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    # unchanged files are linked, and a file that the case edits is copied first
    for path in source.iterdir():
        os.link(path, folder / path.name)
    revision, entries = read_manifest(source)
    for line in Path(args.case).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = shlex.split(line)
        word, name = words[0], words[1] if len(words) > 1 else ""
        if word == "reject":
            continue
        path = folder / name
        if not path.is_file():
            sys.exit(f"{args.case}: {name} is not in {source}")
        if word == "remove":
            path.unlink()
            entries.pop(name, None)
            continue
        text = path.read_text()
        if word == "append":
            text += " ".join(words[2:]) + "\n"
        elif word == "replace":
            if words[2] not in text:
                sys.exit(f"{args.case}: {name} does not hold {words[2]}")
            text = text.replace(words[2], words[3])
        elif word == "repeat_module":
            module = re.search(rf"^module {re.escape(words[2])}\b.*?^endmodule\n", text, re.M | re.S)
            if not module:
                sys.exit(f"{args.case}: {name} has no module {words[2]}")
            text += module.group(0)
        else:
            sys.exit(f"{args.case}: unknown edit {word}")
        path.unlink()
        path.write_text(text)
    # The manifest is written anew, as the collect step would have written it
    # for this content, so that only the checks on content can reject the case.
    (folder / MANIFEST).unlink()
    write_manifest(folder, [(name, entry["level"], entry["stage"]) for name, entry in entries.items()], revision)
    print(f"bad copy {folder} made from {args.case}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    view = dict(nargs=4, action="append", default=[], metavar=("NAME", "LEVEL", "STAGE", "SOURCE"))

    collect_parser = commands.add_parser("collect", help="copy the views into an emptied folder and list them")
    collect_parser.add_argument("--out", required=True)
    collect_parser.add_argument("--view", **view)

    check_parser = commands.add_parser("check", help="check a written folder against its manifest")
    check_parser.add_argument("--dir", required=True)
    check_parser.add_argument("--view", **view)
    check_parser.add_argument("--skip-gds", action="store_true", help="leave the GDS unread")
    check_parser.add_argument("--period", nargs=3, action="append", default=[], metavar=("SDC", "CLOCK", "PS"),
                              help="period that CLOCK must have in the SDC files named SDC_CORNER.sdc")

    bad_parser = commands.add_parser("bad", help="copy a folder and apply a bad case to the copy")
    bad_parser.add_argument("--dir", required=True)
    bad_parser.add_argument("--to", required=True)
    bad_parser.add_argument("--case", required=True)

    args = parser.parse_args()
    {"collect": collect, "check": check, "bad": make_bad}[args.command](args)


if __name__ == "__main__":
    main()
