#!/usr/bin/env python3
"""Hold the layout to the targets that sign-off does not measure: SLVT share and the IR drop of both levels."""

import argparse
import json
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SLVT = re.compile(r"_ASAP7_75t_SL$")
DROP = re.compile(r"^\s*([-+0-9.eE]+) %.*?([-+0-9.eE]+) mV")
LEVELS = ("plu_slice", "yuma_plu")


def components(text):
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        return None
    return re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M)


def slvt_share(text):
    found = components(text)
    if found is None:
        return None
    cells = [master for _, master in found if STANDARD_CELL.search(master) and not PHYSICAL.match(master)]
    instances = sum(1 for _, master in found if master == "plu_slice")
    return sum(1 for master in cells if SLVT.search(master)), len(cells), instances


def read_report(path):
    if path and Path(path).exists():
        return json.loads(Path(path).read_text())
    return {"checks": {}}


def drops(report):
    found = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = DROP.match(item.get("text", ""))
        if item.get("name", "").startswith("drop/") and item.get("status") in ("pass", "fail") and match:
            found[item["name"][5:]] = (float(match.group(1)), float(match.group(2)))
    return found


def apply_case(path, texts, reports):
    target = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        word, level, rest = (line.split(None, 2) + ["", ""])[:3]
        if word == "target":
            target = level
            continue
        if level not in LEVELS:
            sys.exit(f"{path}: unknown level {level}")
        if word == "def":
            pattern, _, replacement = rest.partition(" => ")
            texts[level], count = re.subn(pattern, replacement, texts[level], flags=re.M)
            if count == 0:
                sys.exit(f"{path}: pattern matches nothing: {pattern}")
        elif word in ("report", "remove"):
            name, _, text = rest.partition(" ")
            items = reports[level].setdefault("checks", {}).setdefault("ir", {}).setdefault("items", [])
            items[:] = [item for item in items if item.get("name") != name]
            if word == "report":
                items.append({"name": name, "status": "pass", "text": text})
        else:
            sys.exit(f"{path}: unknown edit {word}")
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-report", help="report.json of the slice's sign-off run")
    parser.add_argument("--top-report", help="report.json of the top's sign-off run")
    parser.add_argument("--only", choices=["slvt", "ir"])
    parser.add_argument("--slvt-limit", type=float, default=25.0, help="percent of the standard cells")
    parser.add_argument("--ir-limit", type=float, default=3.0, help="percent of the supply, both levels added")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--case", help="a bad case to apply to the inputs")
    args = parser.parse_args()

    faults = []
    texts, reports = {}, {}
    for level, path in zip(LEVELS, (args.slice_def, args.top_def)):
        texts[level] = Path(path).read_text() if Path(path).exists() else ""
    for level, path in zip(LEVELS, (args.slice_report, args.top_report)):
        reports[level] = read_report(path)
    if args.case:
        args.only = apply_case(args.case, texts, reports) or args.only

    # SLVT share of the standard cells, each level and the whole design
    if args.only in (None, "slvt"):
        shares = {}
        for level, path in zip(LEVELS, (args.slice_def, args.top_def)):
            shares[level] = slvt_share(texts[level])
            if not Path(path).exists():
                faults.append(f"SLVT share: {path} is missing")
            elif shares[level] is None:
                faults.append(f"SLVT share: no components in {path}")
        if all(shares.values()):
            copies = shares["yuma_plu"][2]
            if copies == 0:
                faults.append("SLVT share: the top DEF has no plu_slice instance")
            slvt = shares["yuma_plu"][0] + copies * shares["plu_slice"][0]
            cells = shares["yuma_plu"][1] + copies * shares["plu_slice"][1]
            rows = [(level, *shares[level][:2]) for level in LEVELS]
            rows.append((f"design (top and {copies} slices)", slvt, cells))
            for name, count, total in rows:
                share = 100.0 * count / total if total else 100.0
                verdict = "pass" if share <= args.slvt_limit else "FAIL"
                print(f"SLVT share {name}: {share:.2f}% ({count} of {total} cells), "
                      f"at most {args.slvt_limit:g}%: {verdict}")
                if verdict != "pass":
                    faults.append(f"SLVT share {name} is {share:.2f}%, above {args.slvt_limit:g}%")

    # static IR drop, the slice's worst added to the top's on each rail
    if args.only in (None, "ir"):
        found = {level: drops(reports[level]) for level in LEVELS}
        for rail in args.rails:
            missing = [level for level in LEVELS if rail not in found[level]]
            if missing:
                faults.append(f"IR drop {rail}: no figure for {' and '.join(missing)}")
                continue
            share = sum(found[level][rail][0] for level in LEVELS)
            millivolts = sum(found[level][rail][1] for level in LEVELS)
            supplies = [found[level][rail][1] / found[level][rail][0] / 10.0 for level in LEVELS
                        if found[level][rail][0] > 0]
            if supplies and max(supplies) - min(supplies) > 0.01 * max(supplies):
                faults.append(f"IR drop {rail}: the levels were judged at different supplies "
                              f"({', '.join(f'{volts:.3f} V' for volts in supplies)})")
            verdict = "pass" if share <= args.ir_limit else "FAIL"
            parts = " + ".join(f"{level} {found[level][rail][0]:.3f}%" for level in LEVELS)
            print(f"IR drop {rail}: {parts} = {share:.3f}% ({millivolts:.2f} mV), "
                  f"at most {args.ir_limit:g}%: {verdict}")
            if verdict != "pass":
                faults.append(f"IR drop {rail} is {share:.3f}% of the supply, above {args.ir_limit:g}%")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"targets: {'pass' if not faults else f'{len(faults)} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
