#!/usr/bin/env python3
"""Hold the unit's LEF to the top's routed DEF, the RTL freeze outline and the bump pattern."""

import argparse
import re
import sys

# lengths are kept in nanometres, the DEF's database unit, so that equal shapes compare exactly
GRID = 1000
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def nanometres(text):
    return round(float(text) * GRID)


class Faults(list):
    def expect(self, condition, message):
        if not condition:
            self.append(message)


def read_lef(text, faults):
    macro = {"name": None, "size": None, "pins": {}, "obs": {}}
    state = ["top"]
    pin = None
    layer = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        where = state[-1]
        known = True
        if where == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and line.endswith(";"):
                pass
            elif words == ["UNITS"]:
                state.append("units")
            elif words[0] == "MACRO" and len(words) == 2:
                macro["name"] = words[1]
                state.append("macro")
            elif words == ["END", "LIBRARY"]:
                state.append("done")
            else:
                known = False
        elif where == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                pass
            elif words == ["END", "UNITS"]:
                state.pop()
            else:
                known = False
        elif where == "macro":
            if words[0] in ("FOREIGN", "CLASS", "SYMMETRY") and line.endswith(";"):
                pass
            elif words[0] == "ORIGIN" and len(words) == 3:
                if (nanometres(words[1]), nanometres(words[2])) != (0, 0):
                    faults.append(f"line {number}: origin {words[1]} {words[2]}, not 0 0")
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (nanometres(words[1]), nanometres(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "shapes": set()}
                if words[1] in macro["pins"]:
                    faults.append(f"line {number}: pin {words[1]} appears twice")
                macro["pins"][words[1]] = pin
                state.append("pin:" + words[1])
            elif words == ["OBS"]:
                state.append("obs")
            elif words == ["END", macro["name"]]:
                state.pop()
            else:
                known = False
        elif where.startswith("pin:"):
            if words[0] == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
            elif words[0] == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif words == ["PORT"]:
                state.append("port")
                layer = None
            elif words == ["END", where[4:]]:
                state.pop()
            else:
                known = False
        elif where in ("port", "obs"):
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                x0, y0, x1, y1 = (nanometres(value) for value in words[1:])
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if where == "port":
                    pin["shapes"].add((layer, rect))
                else:
                    macro["obs"].setdefault(layer, []).append(rect)
            elif words == ["END"]:
                state.pop()
            else:
                known = False
        else:
            known = False
        if not known:
            faults.append(f"line {number} not understood: {raw.strip()}")
    if state != ["top", "done"]:
        faults.append(f"the LEF ends inside {state[-1]}")
    return macro


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        sys.exit(f"check_unit_lef: the DEF has no {name} section")
    return match.group(1)


def read_def(text, faults):
    design = {}
    design["name"] = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    if scale != GRID:
        sys.exit(f"check_unit_lef: the DEF has {scale} units a micron, {GRID} expected")
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    design["die"] = tuple(int(value) for value in die.groups())

    pins = {}
    for entry in section(text, "PINS").split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        tokens = re.findall(r"\( -?\d+ -?\d+ \)|[^ ]+", entry)
        if tokens[:1] != ["-"]:
            faults.append(f"DEF pin entry not understood: {entry[:80]}")
            continue
        pin = {"direction": None, "use": "SIGNAL", "special": False, "layers": [], "place": None}
        name = tokens[1]
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token != "+":
                faults.append(f"DEF pin {name}: '{token}' not understood")
                break
            keyword = tokens[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                pin[keyword.lower()] = tokens[index + 2]
                index += 3
            elif keyword in ("SPECIAL", "PORT"):
                pin["special"] |= keyword == "SPECIAL"
                index += 2
            elif keyword == "LAYER":
                corners = [tuple(int(value) for value in point[1:-1].split()) for point in tokens[index + 3:index + 5]]
                pin["layers"].append((tokens[index + 2], corners))
                index += 5
            elif keyword in ("PLACED", "FIXED"):
                pin["place"] = (tuple(int(value) for value in tokens[index + 2][1:-1].split()), tokens[index + 3])
                index += 4
            else:
                faults.append(f"DEF pin {name}: '+ {keyword}' not understood")
                break
        pins[name] = pin
    design["pins"] = pins

    stripes = {}
    special = section(text, "SPECIALNETS")
    for entry in special.split(";"):
        net = re.search(r"^\s*- (\S+)", entry)
        if not net:
            continue
        pattern = r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)"
        for width, x0, y0, x1, y1 in re.findall(pattern, entry):
            half = int(width) // 2
            x0, y0 = int(x0), int(y0)
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            if x0 == x1:
                rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            stripes.setdefault(net.group(1), set()).add(rect)
    design["stripes"] = stripes
    design["layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d)\b", special + section(text, "NETS")))
    design["layers"] |= {layer for pin in pins.values() for layer, _ in pin["layers"]}
    return design


def pin_shapes(pin):
    (x, y), orientation = pin["place"]
    shapes = set()
    for layer, corners in pin["layers"]:
        points = [ORIENTATIONS[orientation](*corner) for corner in corners]
        xs = [x + point[0] for point in points]
        ys = [y + point[1] for point in points]
        shapes.add((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


def edges(shapes, width, height):
    found = set()
    for _, (x0, y0, x1, y1) in shapes:
        found |= {side for side, touches in (("west", x0 <= 0), ("east", x1 >= width),
                                               ("south", y0 <= 0), ("north", y1 >= height)) if touches}
    return found or {"inside"}


def microns(rect):
    return "(" + " ".join(f"{value / GRID:g}" for value in rect) + ")"


def check(lef, design, args, faults):
    outline = (nanometres(args.outline[0]), nanometres(args.outline[1]))
    width, height = outline
    faults.expect(lef["name"] == design["name"], f"LEF macro {lef['name']}, DEF design {design['name']}")
    faults.expect(lef["size"] == outline,
                  f"LEF outline {microns(lef['size'] or (0, 0))}, RTL freeze {microns(outline)}")
    faults.expect(design["die"] == (0, 0) + outline,
                  f"DEF die {microns(design['die'])}, RTL freeze (0 0 {args.outline[0]} {args.outline[1]})")

    def_signals = {name: pin for name, pin in design["pins"].items() if not pin["special"]}
    lef_signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(def_signals) - set(lef_signals)):
        faults.append(f"pin {name} is in the DEF, not in the LEF")
    for name in sorted(set(lef_signals) - set(def_signals)):
        faults.append(f"pin {name} is in the LEF, not in the DEF")
    for name in sorted(set(def_signals) & set(lef_signals)):
        placed, abstract = def_signals[name], lef_signals[name]
        if placed["place"] is None:
            faults.append(f"pin {name} is not placed in the DEF")
            continue
        routed = pin_shapes(placed)
        faults.expect(placed["direction"] == abstract["direction"],
                      f"pin {name} is {abstract['direction']} in the LEF, {placed['direction']} in the DEF")
        routed_layers = sorted({layer for layer, _ in routed})
        lef_layers = sorted({layer for layer, _ in abstract["shapes"]})
        if routed_layers != lef_layers:
            faults.append(f"pin {name} is on {' '.join(lef_layers) or 'no layer'} in the LEF, "
                          f"{' '.join(routed_layers)} in the DEF")
            continue
        routed_edges = edges(routed, width, height)
        lef_edges = edges(abstract["shapes"], width, height)
        if lef_edges != routed_edges:
            faults.append(f"pin {name} is at the {' '.join(sorted(lef_edges))} edge in the LEF, "
                          f"{' '.join(sorted(routed_edges))} in the DEF")
        elif abstract["shapes"] != routed:
            lef_rects = " ".join(microns(rect) for _, rect in sorted(abstract["shapes"]))
            def_rects = " ".join(microns(rect) for _, rect in sorted(routed))
            faults.append(f"pin {name} at {lef_rects} in the LEF, {def_rects} in the DEF")
        faults.expect(routed_edges != {"inside"}, f"pin {name} does not reach the die's edge")

    # supply pins: the M9 stripes of the routed grid, cut to the die
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if pin is None:
            faults.append(f"supply pin {name} is not in the LEF")
            continue
        faults.expect(pin["use"] == use, f"supply pin {name} has USE {pin['use']}, {use} expected")
        layers = sorted({layer for layer, _ in pin["shapes"]} - {"M9"})
        faults.expect(not layers, f"supply pin {name} has shapes on {' '.join(layers)}, only M9 expected")
        straps = {(max(x0, 0), max(y0, 0), min(x1, width), min(y1, height))
                  for x0, y0, x1, y1 in design["stripes"].get(name, set())}
        shapes = {rect for layer, rect in pin["shapes"] if layer == "M9"}
        for rect in sorted(straps - shapes):
            faults.append(f"supply pin {name} lacks the M9 strap at {microns(rect)}")
        for rect in sorted(shapes - straps):
            faults.append(f"supply pin {name} has an M9 shape at {microns(rect)} that the DEF lacks")
        for rect in shapes:
            faults.expect(rect[1] == 0 and rect[3] == height,
                          f"supply pin {name} at {microns(rect)} does not span the die's height")

    # bumps of the chip's grid, each on a strap of its own rail
    for name, x_first in (("VDD", args.vdd_bump_x), ("VSS", args.vss_bump_x)):
        shapes = [rect for layer, rect in lef["pins"].get(name, {"shapes": set()})["shapes"] if layer == "M9"]
        x = nanometres(x_first)
        pitch = nanometres(args.bump_pitch)
        while x < width:
            y = nanometres(args.bump_y)
            while y < height:
                faults.expect(any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in shapes),
                              f"the {name} bump at ({x / GRID:g} {y / GRID:g}) meets no {name} pin on M9")
                y += pitch
            x += pitch

    # every routing layer the top uses is blocked over the whole outline
    for layer in sorted(design["layers"], key=lambda name: int(name[1:])):
        covered = any(x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height
                      for x0, y0, x1, y1 in lef["obs"].get(layer, []))
        faults.expect(covered, f"{layer} carries wires in the DEF but is not obstructed over the outline")
    return len(def_signals)


def apply_case(path, texts):
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        word, _, rest = line.rstrip("\n").partition(" ")
        if word not in texts:
            sys.exit(f"{path}: '{word}' is neither lef nor def")
        pattern, _, replacement = rest.partition(" =>")
        replacement = replacement[1:].replace("\\n", "\n")
        texts[word], count = re.subn(pattern, replacement, texts[word], count=1, flags=re.M)
        if count == 0:
            sys.exit(f"{path}: pattern matches nothing: {pattern}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the unit's LEF")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's routed DEF")
    parser.add_argument("--outline", nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--vdd-bump-x", required=True, help="x of the first VDD bump column")
    parser.add_argument("--vss-bump-x", required=True, help="x of the first VSS bump column")
    parser.add_argument("--bump-y", required=True, help="y of the first bump row")
    parser.add_argument("--bump-pitch", required=True, help="bump pitch of each rail, both ways")
    parser.add_argument("--case", help="a bad case to apply to the inputs")
    args = parser.parse_args()

    texts = {"lef": open(args.lef).read(), "def": open(args.def_path).read()}
    if args.case:
        apply_case(args.case, texts)

    faults = Faults()
    lef = read_lef(texts["lef"], faults)
    design = read_def(texts["def"], faults)
    count = check(lef, design, args, faults)

    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    supply = sum(len(lef["pins"].get(name, {"shapes": ()})["shapes"]) for name in ("VDD", "VSS"))
    print(f"unit LEF: {count} signal pins, {supply} M9 supply straps, "
          f"obstructed {' '.join(sorted((layer for layer in lef['obs'] if re.fullmatch(r'M[0-9]', layer)), key=lambda name: int(name[1:])))}: "
          f"{'pass' if not faults else f'{len(faults)} faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
