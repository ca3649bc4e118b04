#!/usr/bin/env python3
"""Bus plan and budget tables from the top's layout and the flat timing."""

import argparse
import collections
import csv
import re
import statistics
import sys

REPEATER = re.compile(r"^(BUF|INV|HB)")
SLICE = re.compile(r"^u_slice([0-7])$")
LINK_INPUTS = {"req": ("req_valid", "req_data"), "wake_credit": ("wake_credit",), "rst_n": ("rst_n",)}
LINK_OUTPUTS = {"wake": ("wake_valid", "wake_data"), "req_credit": ("req_credit",), "evt": ("evt_",)}


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "rects": []}
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif name and pin and words[0] == "RECT":
                    masters[name]["pins"][pin]["rects"].append([float(w) for w in words[1:5]])
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    layout = {"components": {}, "nets": {}, "wires": {}, "units": 1000.0}
    section = None
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                layout["units"] = float(words[3])
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS":
                add_component(layout, statement)
            else:
                add_net(layout, statement)
            statement = []
    return layout


def add_component(layout, words):
    if "PLACED" in words:
        at = words.index("PLACED")
    elif "FIXED" in words:
        at = words.index("FIXED")
    else:
        return
    units = layout["units"]
    layout["components"][unescape(words[1])] = {
        "master": words[2],
        "x": float(words[at + 2]) / units,
        "y": float(words[at + 3]) / units,
        "orient": words[at + 5],
    }


def add_net(layout, words):
    name = unescape(words[1])
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    layout["nets"][name] = pins
    lengths = collections.Counter()
    layer = None
    last = None
    units = layout["units"]
    position = index
    while position < len(words):
        word = words[position]
        if word in ("ROUTED", "NEW"):
            layer = words[position + 1]
            last = None
        elif word == "RECT":
            # a patch of metal at the last point, not a wire
            position += 6
            continue
        elif word == "(" and layer and position + 2 < len(words):
            x, y = words[position + 1], words[position + 2]
            try:
                point = (float(last[0] if x == "*" else x), float(last[1] if y == "*" else y))
            except (TypeError, ValueError):
                point = None
            if point and last:
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
            last = point
            position += 3
            continue
        elif word == ";":
            layer = None
        position += 1
    if lengths:
        layout["wires"][name] = lengths


def transform(component, size, x, y):
    width, height = size
    orient = component["orient"]
    if orient in ("FS", "MX"):
        y = height - y
    elif orient in ("FN", "MY"):
        x = width - x
    elif orient in ("S", "R180"):
        x, y = width - x, height - y
    return component["x"] + x, component["y"] + y


class Floorplan:
    """Slices, channels and the port block of the top, from the placed slices."""

    def __init__(self, top, slice_master):
        self.size = slice_master["size"]
        self.slices = {}
        for name, component in top["components"].items():
            match = SLICE.match(name)
            if match:
                self.slices[int(match.group(1))] = component
        if len(self.slices) != 8:
            sys.exit(f"bus_plan: {len(self.slices)} slices placed, not 8")
        self.columns = sorted({component["x"] for component in self.slices.values()})
        self.rows = sorted({component["y"] for component in self.slices.values()})

    def region(self, x, y):
        width, height = self.size
        if x < self.columns[0]:
            return "port block"
        for column, left in enumerate(self.columns):
            if left <= x <= left + width:
                for row, bottom in enumerate(self.rows):
                    if bottom <= y <= bottom + height:
                        return f"over u_slice{column + 4 * row}"
                if y < self.rows[0]:
                    return "south edge"
                if y > self.rows[1] + height:
                    return "north edge"
                return "clock channel"
        for column in range(3):
            if self.columns[column] + width < x < self.columns[column + 1]:
                return f"channel {column + 1}"
        return "east edge"


class Netlist:
    """Connectivity of one DEF, with the drivers known from the LEF views."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        for net, pins in layout["nets"].items():
            for pin in pins:
                self.net_of[pin] = net

    def master(self, instance):
        return self.layout["components"][instance]["master"]

    def is_output(self, instance, pin):
        if instance == "PIN":
            return False
        master = self.masters.get(self.master(instance))
        return bool(master) and master["pins"].get(pin, {}).get("direction") == "OUTPUT"

    def driver(self, net):
        for instance, pin in self.layout["nets"].get(net, []):
            if self.is_output(instance, pin):
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.layout["nets"].get(net, [])
                if not self.is_output(instance, pin)]

    def output_net(self, instance):
        return self.net_of.get((instance, "Y"))

    def center(self, instance):
        component = self.layout["components"][instance]
        width, height = self.masters.get(component["master"], {"size": (0.0, 0.0)})["size"]
        return component["x"] + width / 2, component["y"] + height / 2

    def repeaters_before(self, net):
        """Repeaters from the slice pin back to the top station, and the station."""
        chain = []
        while True:
            driver = self.driver(net)
            if driver is None:
                return chain, None
            instance, _ = driver
            if not REPEATER.match(self.master(instance)):
                return chain, instance
            chain.append(instance)
            net = self.net_of.get((instance, "A"))

    def repeaters_after(self, net):
        """Repeaters from the slice pin forward to the top stations, and those stations."""
        chain = []
        stations = []
        pending = [net]
        while pending:
            for instance, pin in self.loads(pending.pop()):
                if instance == "PIN":
                    continue
                if REPEATER.match(self.master(instance)) and pin == "A":
                    chain.append(instance)
                    following = self.output_net(instance)
                    if following:
                        pending.append(following)
                else:
                    stations.append(instance)
        return chain, stations


def slice_pins(slice_master, prefixes):
    pins = []
    for pin in slice_master["pins"]:
        if any(pin == prefix or pin.startswith(prefix + "[") or
               (prefix.endswith("_") and pin.startswith(prefix)) for prefix in prefixes):
            pins.append(pin)
    return sorted(pins)


def pin_position(floorplan, slice_master, index, pin):
    rects = slice_master["pins"][pin]["rects"]
    x = sum((rect[0] + rect[2]) / 2 for rect in rects) / len(rects)
    y = sum((rect[1] + rect[3]) / 2 for rect in rects) / len(rects)
    return transform(floorplan.slices[index], floorplan.size, x, y)


def link_geometry(top, floorplan, slice_master):
    """Per slice and link group: bits, distance, repeaters and their sites."""
    result = {}
    for index in range(8):
        instance = f"u_slice{index}"
        for group, prefixes in list(LINK_INPUTS.items()) + list(LINK_OUTPUTS.items()):
            direction = "in" if group in LINK_INPUTS else "out"
            distances = []
            counts = []
            sites = collections.Counter()
            spacing = 0.0
            layers = collections.Counter()
            stations = set()
            for pin in slice_pins(slice_master, prefixes):
                net = top.net_of.get((instance, pin))
                if net is None:
                    continue
                px, py = pin_position(floorplan, slice_master, index, pin)
                if direction == "in":
                    chain, station = top.repeaters_before(net)
                    ends = [station] if station else []
                else:
                    chain, ends = top.repeaters_after(net)
                for end in ends:
                    stations.add(re.sub(r"\[[0-9]+\]", "[*]", end))
                    sx, sy = top.center(end)
                    distances.append(abs(sx - px) + abs(sy - py))
                counts.append(len(chain))
                for cell in chain:
                    sites[floorplan.region(*top.center(cell))] += 1
                nets = {net}
                for cell in chain:
                    nets.update(wire for wire in (top.output_net(cell), top.net_of.get((cell, "A"))) if wire)
                for wire in nets:
                    points = []
                    for member, _ in top.layout["nets"].get(wire, []):
                        if member == instance:
                            points.append((px, py))
                        elif member != "PIN":
                            points.append(top.center(member))
                    if len(points) > 1:
                        xs = [point[0] for point in points]
                        ys = [point[1] for point in points]
                        spacing = max(spacing, max(xs) - min(xs) + max(ys) - min(ys))
                    layers.update(top.layout["wires"].get(wire, {}))
            result[(index, group)] = {
                "direction": direction,
                "bits": len(counts),
                "distance": max(distances) if distances else 0.0,
                "repeaters": (min(counts), max(counts)) if counts else (0, 0),
                "sites": sites,
                "spacing": spacing,
                "layers": layers,
                "stations": sorted(stations),
            }
    return result


def feedthroughs(top, slice_net):
    """Slice pins that a top net joins to another slice, and slice inputs that
    reach an output port through wire and repeaters alone."""
    found = []
    for net, pins in top.layout["nets"].items():
        driver = top.driver(net)
        if driver and SLICE.match(driver[0]):
            others = {instance for instance, _ in top.loads(net) if SLICE.match(instance)}
            if others:
                found.append(f"top net {net} runs from {driver[0]} to {', '.join(sorted(others))}")
    for net, pins in slice_net.layout["nets"].items():
        if not any(instance == "PIN" for instance, _ in pins) or slice_net.driver(net):
            continue
        pending = [net]
        while pending:
            current = pending.pop()
            for instance, pin in slice_net.layout["nets"].get(current, []):
                if instance == "PIN" and current != net:
                    found.append(f"slice port net {net} reaches port {pin}")
                elif pin == "A" and REPEATER.match(slice_net.master(instance)):
                    following = slice_net.output_net(instance)
                    if following:
                        pending.append(following)
    return found


def station_places(top, slice_net):
    """Bounding boxes of the stations, the slice's in slice coordinates."""
    patterns = {
        "skid buffer": (top, r"^u_port[0-3]\.(head|spare)"),
        "link register": (top, r"^u_req_xbar\.link_(data|valid)\["),
        "top wake buffer": (top, r"^u_wake_xbar\.g_slice\[[0-7]\]\.entry\["),
        "wake output register": (top, r"^u_wake_xbar\.wake_(data|valid)\["),
        "slice input register": (slice_net, r"^in_(request|valid)"),
        "slice wake register": (slice_net, r"^u_wake\.wake_(data|valid)"),
    }
    places = {}
    for station, (netlist, pattern) in patterns.items():
        points = [netlist.center(name) for name in netlist.layout["components"]
                  if re.match(pattern, name)]
        if points:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            places[station] = (len(points), min(xs), max(xs), min(ys), max(ys))
    return places


def read_paths(paths):
    rows = []
    for path in paths:
        with open(path) as table:
            rows.extend(csv.DictReader(table))
    return rows


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def sites_text(sites):
    return ", ".join(f"{site} ({count})" for site, count in sorted(sites.items())) or "none"


def layers_text(layers):
    total = sum(layers.values())
    if not total:
        return "not routed"
    return ", ".join(f"{layer} {100 * length / total:.0f}%"
                     for layer, length in sorted(layers.items()) if length / total >= 0.01)


def print_geometry(geometry, floorplan):
    print("Link geometry")
    print()
    rows = []
    for (index, group), link in sorted(geometry.items()):
        low, high = link["repeaters"]
        rows.append([f"u_slice{index}", group, floorplan.slices[index]["orient"], link["bits"],
                     f"{link['distance']:.0f}", f"{low}-{high}" if low != high else low,
                     f"{link['spacing']:.0f}", sites_text(link["sites"]), layers_text(link["layers"])])
    print(table(["slice", "group", "orient", "bits", "distance (um)", "repeaters a bit",
                 "longest wire (um)", "repeater sites (cells)", "layers"], rows))
    print()


def print_budgets(geometry, rows):
    print("Budget figures by slice and port group")
    print()
    for (mode, corner) in sorted({(row["mode"], row["corner"]) for row in rows if row["mode"] == "func"}):
        lines = []
        fit = collections.defaultdict(list)
        for row in rows:
            if row["mode"] != mode or row["corner"] != corner or row["kind"] != "link":
                continue
            index = int(row["slice"])
            distance = geometry[(index, row["group"])]["distance"] if geometry else 0.0
            fit[row["group"]].append((distance, float(row["top_path_ps"])))
            lines.append([f"u_slice{index}", row["group"], f"{distance:.0f}", row["top_path_ps"],
                          row["register_ps"], row["clock_offset_ps"], row["outside_ps"],
                          row["inside_ps"], row["setup_ps"], row["hold_ps"]])
        print(f"{mode}, {corner}")
        print()
        print(table(["slice", "group", "distance (um)", "top path (ps)", "register (ps)",
                     "clock offset (ps)", "outside (ps)", "inside (ps)", "setup slack (ps)",
                     "hold slack (ps)"], sorted(lines, key=lambda line: (line[1], line[0]))))
        print()
        summary = []
        for group, points in sorted(fit.items()):
            group_rows = [row for row in rows if row["mode"] == mode and row["corner"] == corner
                          and row["kind"] == "link" and row["group"] == group]
            outside = max(float(row["outside_ps"]) for row in group_rows)
            inside = max(float(row["inside_ps"]) for row in group_rows)
            slope, intercept = line_fit(points)
            summary.append([group, f"{outside:.0f}", f"{inside:.0f}",
                            f"{slope:.2f}" if slope is not None else "", 
                            f"{intercept:.0f}" if intercept is not None else ""])
        print(table(["group", "largest outside (ps)", "largest inside (ps)",
                     "top path slope (ps/um)", "top path at 0 um (ps)"], summary))
        print()


def line_fit(points):
    if len(points) < 2 or len({x for x, _ in points}) < 2:
        return None, None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    mean_x = statistics.fmean(xs)
    mean_y = statistics.fmean(ys)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / sum((x - mean_x) ** 2 for x in xs)
    return slope, mean_y - slope * mean_x


def print_buses(rows):
    runs = sorted({(row["mode"], row["corner"]) for row in rows})
    print("Flat slack by bus, worst of " + ", ".join(f"{mode} {corner}" for mode, corner in runs))
    print()

    def worst(kind, group=None, index=None, port=None):
        found = [row for row in rows if row["kind"] == kind
                 and (group is None or row["group"] == group)
                 and (index is None or row["slice"] == str(index))
                 and (port is None or row["port"] == str(port))]
        if len(found) != len(runs):
            sys.exit(f"bus_plan: {len(found)} {kind} {group or ''} rows for slice {index} port {port}")
        return (min(float(row["setup_ps"]) for row in found), min(float(row["hold_ps"]) for row in found))

    def text(*pairs):
        return f"{min(pair[0] for pair in pairs):.0f} / {min(pair[1] for pair in pairs):.0f}"

    request = []
    wake = []
    for port in range(4):
        core_in = worst("core_request", port=port)
        ready = worst("core_ready", port=port)
        core_out = worst("core_wake", port=port)
        for index in range(8):
            crossbar = worst("request_crossbar", index=index, port=port)
            link = worst("link", "req", index)
            credit = worst("link", "req_credit", index)
            request.append([f"req{port} to u_slice{index}", text(core_in, ready), text(crossbar),
                            text(link, credit), text(core_in, ready, crossbar, link, credit)])
            back = worst("link", "wake", index)
            wake_credit = worst("link", "wake_credit", index)
            crossbar = worst("wake_crossbar", index=index, port=port)
            wake.append([f"u_slice{index} to wake{port}", text(back, wake_credit), text(crossbar),
                         text(core_out), text(back, wake_credit, crossbar, core_out)])
    print("Request buses (setup / hold slack, ps)")
    print()
    print(table(["bus", "port to skid buffer", "skid buffer to link register",
                 "request link and credit", "bus"], request))
    print()
    print("Wake buses (setup / hold slack, ps)")
    print()
    print(table(["bus", "wake link and credit", "wake buffer to output register",
                 "output register to port", "bus"], wake))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs and the slice abstract")
    parser.add_argument("--paths", nargs="*", default=[], help="paths.csv of flat timing runs")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    if "plu_slice" not in masters:
        sys.exit("bus_plan: no plu_slice abstract among the LEF files")
    top = Netlist(read_def(arguments.top_def), masters)
    slice_layout = read_def(arguments.slice_def)
    slice_net = Netlist(slice_layout, masters)
    floorplan = Floorplan(top.layout, masters["plu_slice"])

    print("Stations")
    print()
    places = station_places(top, slice_net)
    print(table(["station", "registers", "x (um)", "y (um)", "level"],
                [[station, count, f"{x0:.0f} to {x1:.0f}", f"{y0:.0f} to {y1:.0f}",
                  "slice" if station.startswith("slice") else "top"]
                 for station, (count, x0, x1, y0, y1) in places.items()]))
    print()

    geometry = link_geometry(top, floorplan, masters["plu_slice"])
    print_geometry(geometry, floorplan)

    found = feedthroughs(top, slice_net)
    print("Feedthroughs: " + ("; ".join(found) if found else "none"))
    print()

    rows = read_paths(arguments.paths)
    if rows:
        print_budgets(geometry, rows)
        print_buses(rows)


if __name__ == "__main__":
    main()
