#!/usr/bin/env python3
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys

SLICE_LINK = re.compile(r"^(req_|wake_|evt_)")
SLICE_CHANNEL = re.compile(r"^(clk|rst_n|scan_en|test_mode|scan_in|scan_out)(\[|$)")
TOP_SOUTH = re.compile(r"^(clk|rst_n|axi_rst_n|axi_phase|scan_en|test_mode|scan_in|scan_out|s_axi_)")
TOP_CORE = re.compile(r"^(req|wake)([0-3])_")
MIRRORS = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180"}


def read_settings(path):
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        rest = text[match.end():]
        if rest.startswith("{"):
            depth = 0
            for end, char in enumerate(rest):
                depth += {"{": 1, "}": -1}.get(char, 0)
                if depth == 0:
                    break
            value = rest[1:end]
        else:
            value = rest.split()[0]
        settings[match.group(1)] = value
    return settings


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0)}
            elif name and words[:1] == ["CLASS"] and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = (float(words[1]), float(words[3]))
    return masters


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|BLOCKAGES) [^\n]*;\n(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def read_def(text):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": []}
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    parts = sections(text)
    for entry in parts.get("COMPONENTS", "").split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / scale, int(y) / scale, orient)
        elif re.search(r"- (\S+) (\S+)", entry):
            name, master = re.search(r"- (\S+) (\S+)", entry).groups()
            design["components"][name] = (master, None, None, None)
    for entry in parts.get("PINS", "").split(";"):
        name = re.search(r"- (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if name:
            layers = re.findall(r"\+ LAYER (\S+)", entry)
            position = (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None
            design["pins"][name.group(1)] = (position, layers, "SPECIAL" in entry)
    for entry in parts.get("NETS", "").split(";"):
        name = re.search(r"- (\S+)", entry)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    for match in re.finditer(r"PLACEMENT .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             parts.get("BLOCKAGES", "")):
        design["blockages"].append([int(v) / scale for v in match.groups()])
    return design


def box(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


class Check:
    def __init__(self):
        self.faults = []

    def expect(self, condition, message):
        if not condition:
            self.faults.append(message)


def check_macros(design, masters, settings, check):
    die = design["die"]
    halo = float(settings["macro_halo"])
    macros = [n for n, c in design["components"].items() if masters[c[0]]["class"].startswith("BLOCK")]
    check.expect(len(macros) == 4, f"{len(macros)} macros, 4 expected")
    boxes = {n: box(design, masters, n) for n in macros}
    for name in macros:
        orient = design["components"][name][3]
        x1, y1, x2, y2 = boxes[name]
        check.expect(orient in ("N", "FN"), f"{name} is {MIRRORS.get(orient, orient)}, not R0 or MY")
        flush = [x1 == die[0], y1 == die[1], x2 == die[2], y2 == die[3]]
        check.expect(any(flush), f"{name} is not flush with the slice boundary")
        pin_x = x1 if orient in ("N", "FS") else x2
        check.expect(die[0] < pin_x < die[2], f"{name} turns its pins to the boundary")
        ahead = (pin_x - 10.0, pin_x) if pin_x == x1 else (pin_x, pin_x + 10.0)
        for other in macros:
            ox1, oy1, ox2, oy2 = boxes[other]
            if other != name and ox1 < ahead[1] and ahead[0] < ox2 and oy1 < y2 and y1 < oy2:
                check.expect(False, f"{other} stands in front of the pins of {name}")
        strip = [b for b in design["blockages"] if b[1] < y2 and y1 < b[3]
                 and abs((b[0] if pin_x == x2 else b[2]) - pin_x) < halo + 1.0]
        check.expect(strip, f"{name} has no hold buffer strip along its pins")
    keep_out = [(x1 - halo, y1 - halo, x2 + halo, y2 + halo) for x1, y1, x2, y2 in boxes.values()]
    intruders = 0
    for name, (master, x, y, orient) in design["components"].items():
        if name in boxes or x is None:
            continue
        width, height = masters[master]["size"]
        for kx1, ky1, kx2, ky2 in keep_out:
            if x < kx2 and kx1 < x + width and y < ky2 and ky1 < y + height:
                intruders += 1
    check.expect(intruders == 0, f"{intruders} cells inside macro keep-outs")


def check_slice_pins(design, check):
    die = design["die"]
    for name, (position, layers, special) in design["pins"].items():
        if special:
            check.expect(max(layers, key=lambda layer: int(layer[1:])) == "M5",
                         f"supply pin {name} does not reach M5")
            continue
        if position is None:
            check.expect(False, f"pin {name} is not placed")
        elif SLICE_LINK.match(name):
            check.expect(position[0] <= die[0] + 0.1, f"link pin {name} is not on the west edge")
        elif SLICE_CHANNEL.match(name):
            check.expect(position[1] <= die[1] + 0.1, f"pin {name} is not on the south edge")


def check_top(design, masters, settings, check):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.expect(1.8 <= width / height <= 2.3, f"outline ratio {width / height:.2f}, about 2 expected")
    slices = {}
    for index in range(8):
        name = f"u_slice{index}"
        if name not in design["components"]:
            check.expect(False, f"no {name}")
            return
        slices[index] = box(design, masters, name)
        orient = design["components"][name][3]
        want = "FS" if index < 4 else "N"
        check.expect(orient == want, f"{name} is {MIRRORS.get(orient, orient)}, {MIRRORS[want]} expected")
    for index in range(8):
        x1, y1, x2, y2 = slices[index]
        if index % 4 < 3:
            gap = slices[index + 1][0] - x2
            check.expect(0 < gap <= 12.0, f"channel east of u_slice{index} is {gap:.2f} um")
            check.expect(abs(slices[index + 1][1] - y1) < 0.01, f"u_slice{index + 1} is not in line")
        if index < 4:
            gap = slices[index + 4][1] - y2
            check.expect(0 < gap <= 12.0, f"channel north of u_slice{index} is {gap:.2f} um")
    west = min(b[0] for b in slices.values())
    check.expect(20.0 <= west <= 30.0, f"port block is {west:.2f} um wide")
    core_y = {}
    for name, (position, layers, special) in design["pins"].items():
        if special:
            check.expect("M9" in layers, f"supply pin {name} has no M9 shape")
            continue
        if position is None:
            check.expect(False, f"pin {name} is not placed")
            continue
        core = TOP_CORE.match(name)
        if core:
            check.expect(position[0] <= die[0] + 0.1, f"core pin {name} is not on the west edge")
            core_y.setdefault(int(core.group(2)), []).append(position[1])
        elif TOP_SOUTH.match(name):
            check.expect(position[1] <= die[1] + 0.1, f"pin {name} is not on the south edge")
    for core in range(3):
        if core in core_y and core + 1 in core_y:
            check.expect(min(core_y[core]) > max(core_y[core + 1]),
                         f"core {core} pins are not north of core {core + 1}")
    clock = design["pins"].get("clk", (None,))[0]
    check.expect(clock is not None and clock[0] - die[0] + clock[1] - die[1] <= 20.0,
                 "clk is over 20 um from the southwest corner")


def check_scan(design, masters, settings, level, check):
    sync = settings["sync_master_pattern"].replace("*", ".*")
    scan_flops = set()
    for name, (master, *_) in design["components"].items():
        if master.startswith("SDF"):
            scan_flops.add(name)
        elif master.startswith("DFF") and not re.match(sync, master):
            check.expect(False, f"{name} ({master}) is not a scan flop")
    pin_nets = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            pin_nets[(owner, pin)] = net

    # follow a net through buffers and inverters to the scan inputs and ports it reaches
    def reach(net):
        found, seen, queue = [], set(), [net]
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in design["nets"].get(current, []):
                master = design["components"].get(owner, ("",))[0]
                if owner == "PIN" or (pin == "SI" and owner in scan_flops):
                    found.append((owner, pin))
                elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master):
                    queue.append(pin_nets.get((owner, "Y")))
        return found

    chained = set()
    for scan_in, scan_out in re.findall(r"\{(\S+) (\S+)\}", settings["scan_chains"]):
        net = pin_nets.get(("PIN", scan_in))
        ends = False
        while net is not None and len(chained) <= len(scan_flops):
            targets = reach(net)
            if ("PIN", scan_out) in targets:
                ends = True
                break
            flops = [owner for owner, pin in targets if pin == "SI"]
            if len(flops) != 1 or flops[0] in chained:
                break
            chained.add(flops[0])
            net = pin_nets.get((flops[0], "QN"))
        check.expect(ends, f"chain from {scan_in} does not reach {scan_out}")
    check.expect(chained == scan_flops, f"{len(scan_flops - chained)} scan flops on no chain")
    if level == "yuma_plu":
        for index in range(8):
            for chain in range(int(settings["slice_chains"])):
                port = f"scan_out[{index * 4 + chain}]"
                net = pin_nets.get((f"u_slice{index}", f"scan_out[{chain}]"))
                check.expect(net is not None and ("PIN", port) in reach(net),
                             f"{port} is not driven by u_slice{index}")


def check_utilization(text, masters, settings, check):
    design = read_def(text)
    die = design["die"]
    used = 0.0
    for master, *_ in design["components"].values():
        if "WELLTAP" not in masters[master]["class"] and "ENDCAP" not in masters[master]["class"]:
            width, height = masters[master]["size"]
            used += width * height
    utilization = used / ((die[2] - die[0]) * (die[3] - die[1]))
    target = float(settings["core_utilization"])
    check.expect(target - 0.02 <= utilization <= target + 0.005,
                 f"floorplan utilization {utilization:.3f}, target {target}")
    return utilization


def apply_case(path, texts, settings):
    lines = [line.rstrip("\n") for line in open(path) if line.strip() and not line.startswith("#")]
    for line in lines:
        word, _, rest = line.partition(" ")
        if word == "level":
            continue
        if word == "setting":
            name, _, value = rest.partition(" ")
            settings[name] = value
        elif word in ("placed", "floorplan"):
            pattern, _, replacement = rest.partition(" => ")
            texts[word], count = re.subn(pattern, replacement, texts[word], count=1, flags=re.M)
            if count == 0:
                sys.exit(f"{path}: pattern matches nothing: {pattern}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["plu_slice", "yuma_plu"])
    parser.add_argument("placed", help="placed DEF")
    parser.add_argument("--floorplan", help="the same level's floorplan DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--case", help="a bad case to apply to the inputs")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lefs(args.lef)
    texts = {"placed": open(args.placed).read()}
    if args.floorplan:
        texts["floorplan"] = open(args.floorplan).read()
    if args.case:
        apply_case(args.case, texts, settings)

    design = read_def(texts["placed"])
    check = Check()
    unknown = {c[0] for c in design["components"].values()} - set(masters)
    check.expect(not unknown, f"masters without LEF: {sorted(unknown)[:5]}")
    if unknown:
        print("\n".join(check.faults))
        return 1
    unplaced = [n for n, c in design["components"].items() if c[1] is None]
    check.expect(not unplaced, f"{len(unplaced)} components not placed")
    top = {"plu_slice": "M5", "yuma_plu": "M7"}[args.level]
    check.expect(settings["max_routing_layer"] == top,
                 f"routing reaches {settings['max_routing_layer']}, {top} expected")
    for name, (position, layers, special) in design["pins"].items():
        if not special:
            check.expect(all(int(layer[1:]) <= int(top[1:]) for layer in layers),
                         f"pin {name} is on {layers}, above {top}")
    if args.level == "plu_slice":
        if "floorplan" in texts:
            utilization = check_utilization(texts["floorplan"], masters, settings, check)
            print(f"floorplan utilization {utilization:.3f}")
        else:
            check.expect(False, "no floorplan DEF, so utilization is unchecked")
        check_macros(design, masters, settings, check)
        check_slice_pins(design, check)
    else:
        check_top(design, masters, settings, check)
    check_scan(design, masters, settings, args.level, check)

    for fault in check.faults:
        print(f"FAIL {fault}")
    print(f"{args.level}: {'pass' if not check.faults else f'{len(check.faults)} faults'}")
    return 1 if check.faults else 0


if __name__ == "__main__":
    sys.exit(main())
