#!/usr/bin/env python3
# ============================================================
# check_handoff.py
# Hand-off views against the layout and sign-off
# ============================================================

import argparse
import json
import re
import sys
import tomllib

from defread import Layout, keepout, overlaps

# Sign-off's mean clock arrival counts the BUFx2 that drives each port, and
# the views leave it out. On the routed engine at SS that buffer moves the
# mean of clk by 11 ps and that of pclk by 14 ps, so the mean may stand up to
# 25 ps outside the model's earliest and latest tree arrival, which leaves
# 10 ps for the model's first transition index. A view of the wrong corner
# is 70 ps or more away.
TREE_MARGIN_PS = 25.0
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


class Result:
    def __init__(self, name):
        self.name = name
        self.failed = 0

    def item(self, ok, text):
        print(f"{self.name}: {'pass' if ok else 'FAIL'} {text}")
        if not ok:
            self.failed += 1

    def finish(self):
        verdict = "FAIL" if self.failed else "PASS"
        print(f"{self.name}: {verdict}, {self.failed} failed")
        return 1 if self.failed else 0


# ------------------------------------------------------------
# LEF
# ------------------------------------------------------------

def read_lef(path):
    """One macro's size, pins (use, direction, shapes) and obstructions."""
    macro = {"pins": {}, "obs": [], "size": None}
    pin = None
    layer = None
    in_obs = False
    units = 1000
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        head = words[0]
        if head == "SIZE":
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif head == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"use": "SIGNAL", "direction": "", "shapes": []}
        elif head == "USE" and pin:
            macro["pins"][pin]["use"] = words[1]
        elif head == "DIRECTION" and pin:
            macro["pins"][pin]["direction"] = words[1]
        elif head == "OBS":
            in_obs = True
        elif head == "LAYER":
            layer = words[1]
        elif head == "RECT":
            rect = tuple(round(float(v) * units) for v in words[1:5])
            if in_obs:
                macro["obs"].append((layer, rect))
            elif pin:
                macro["pins"][pin]["shapes"].append((layer, rect))
        elif head == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif head == "END" and len(words) == 1 and in_obs:
            in_obs = False
    return macro


def netlist_ports(path, module):
    """Port names of a module, with buses expanded bit by bit."""
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        return None
    body = text[start.end(): text.index("endmodule", start.end())]
    ports = {}
    for kind, bus, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if bus:
                high, low = (int(v) for v in bus[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    return ports


def edge_of(rect, die):
    x1, y1, x2, y2 = rect
    edges = []
    if x1 <= die[0]:
        edges.append("west")
    if x2 >= die[2]:
        edges.append("east")
    if y1 <= die[1]:
        edges.append("south")
    if y2 >= die[3]:
        edges.append("north")
    return edges


def check_lef(args):
    result = Result(f"lef {args.design}")
    lef = read_lef(args.lef)
    layout = Layout(args.layout, wires=bool(args.open_layers), components=bool(args.open_layers))
    die = layout.die
    result.item(lef["size"] == (die[2] - die[0], die[3] - die[1]),
                f"size {lef['size']} against the die {die}")

    # Pins and their layers
    lef_names = set(lef["pins"])
    def_names = set(layout.pins)
    result.item(lef_names == def_names,
                f"{len(lef_names)} pins in the LEF, {len(def_names)} in the DEF"
                + (f", differing: {sorted(lef_names ^ def_names)[:8]}" if lef_names != def_names else ""))
    wrong = []
    for name in sorted(lef_names & def_names):
        ours, theirs = lef["pins"][name], layout.pins[name]
        if ours["use"] != theirs["use"] or ours["direction"] != theirs["direction"]:
            wrong.append(f"{name} use/direction")
        missing = [s for s in theirs["shapes"] if s not in ours["shapes"]]
        # Supply pins may carry more straps than the DEF's pin ports.
        if ours["use"] not in ("POWER", "GROUND"):
            missing += [s for s in ours["shapes"] if s not in theirs["shapes"]]
        if missing:
            wrong.append(f"{name} {missing[0][0]} {missing[0][1]}")
    result.item(not wrong, f"{len(wrong)} pins differ in layer, shape, use or direction from the DEF"
                + (f": {wrong[:5]}" if wrong else ""))
    layers = sorted({s[0] for p in lef["pins"].values() if p["use"] == "SIGNAL" for s in p["shapes"]})
    print(f"lef {args.design}: signal pins on {' '.join(layers)}")

    # Pin edges
    edges = {}
    for name, pin in lef["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        for _, rect in pin["shapes"]:
            for edge in edge_of(rect, die) or ["inside"]:
                edges.setdefault(edge, []).append(name)
    print(f"lef {args.design}: signal pins by edge: "
          + ", ".join(f"{edge} {len(set(names))}" for edge, names in sorted(edges.items())))
    for edge in args.closed_edges:
        names = sorted(set(edges.get(edge, [])))
        result.item(not names, f"{len(names)} signal pins on the {edge} edge" + (f": {names[:5]}" if names else ""))

    # Supply pins on the supply layers
    for net in args.supply_nets if args.supply_layers else []:
        pin = lef["pins"].get(net)
        for layer in args.supply_layers:
            ours = sorted(s[1] for s in (pin["shapes"] if pin else []) if s[0] == layer)
            theirs = sorted(r for n, l, r in layout.special if n == net and l == layer)
            result.item(bool(ours) and ours == theirs,
                        f"{net} has {len(ours)} pin shapes on {layer}, the DEF {len(theirs)} straps")
        covered = [o for o in lef["obs"] if o[0] in args.supply_layers]
        result.item(not covered, f"{len(covered)} obstructions on {' '.join(args.supply_layers)} over the supply pins")
    if args.supply_layers:
        others = sorted({n for n, l, _ in layout.special if l in args.supply_layers} - set(args.supply_nets))
        result.item(not others, f"nets other than the supply on {' '.join(args.supply_layers)}: {others}")
        signal = [w for w in layout.wires if w[2] in args.supply_layers]
        result.item(not signal, f"{len(signal)} signal wires on {' '.join(args.supply_layers)}")

    # Keep-out
    if args.open_layers:
        holes = keepout(layout, args.open_layers)
        result.item(bool(holes), f"{len(holes)} keep-out boxes in the DEF: "
                    + ", ".join(str(h) for h in holes))
        print(f"lef {args.design}: {len(layout.wires)} signal shapes, {len(layout.special)} straps, "
              f"{len(layout.special_vias)} supply vias and {len(layout.components)} instances read from the DEF")
        for layer in args.open_layers:
            boxes = [r for k, r in layout.blockages if k == layer]
            print(f"lef {args.design}: {len(boxes)} routing blockages on {layer} in the DEF")
        for layer in args.open_layers:
            shut = [r for l, r in lef["obs"] if l == layer and any(overlaps(r, h) for h in holes)]
            result.item(not shut, f"{len(shut)} obstructions on {layer} over the keep-out")
        margin = 12
        found = []
        for net, kind, layer, rect in layout.wires:
            if kind == "via":
                touched = {layer, "M" + str(int(layer[1:]) + 1)} if layer[1:].isdigit() else {layer}
            else:
                touched = {layer}
            grown = (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)
            if touched & set(args.open_layers) and any(overlaps(grown, h) for h in holes):
                found.append(f"{net} {kind} {layer}")
        for net, layer, rect in layout.special:
            if layer in args.open_layers and any(overlaps(rect, h) for h in holes):
                found.append(f"{net} strap {layer}")
        for net, layer, rect in layout.special_vias:
            grown = (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)
            if layer in args.open_layers and any(overlaps(grown, h) for h in holes):
                found.append(f"{net} via {layer}")
        result.item(not found, f"{len(found)} shapes of the DEF below M5 in the keep-out"
                    + (f": {found[:5]}" if found else ""))
        sizes = {}
        for path in args.cell_lefs:
            name = None
            for line in open(path):
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        inside = []
        unknown = set()
        for name, master, (x, y), orient in layout.components:
            if master not in sizes:
                unknown.add(master)
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if any(overlaps((x, y, x + width, y + height), h) for h in holes):
                inside.append(name)
        result.item(not unknown, f"{len(unknown)} masters without a size: {sorted(unknown)[:5]}")
        result.item(not inside, f"{len(inside)} instances in the keep-out" + (f": {inside[:5]}" if inside else ""))

    # Netlist ports
    if args.netlist:
        ports = netlist_ports(args.netlist, args.design)
        signals = {n for n, p in lef["pins"].items() if p["use"] == "SIGNAL"}
        result.item(ports is not None and set(ports) == signals,
                    f"{len(ports or {})} netlist ports against {len(signals)} signal pins of the LEF")
    return result.finish()


# ------------------------------------------------------------
# Liberty
# ------------------------------------------------------------

def liberty_pins(text):
    """Pin name to (direction, timing types, related pins, clock tree tables)."""
    pins = {}
    starts = [m for m in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, flags=re.M)]
    for index, start in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[start.end(): end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        trees = {}
        for block in re.finditer(r"timing_type\s*:\s*(\w+_clock_tree_path)\s*;(.*?)(?=timing\(\)|\Z)", body, flags=re.S):
            rise = re.search(r'cell_rise\(\w+\)\s*\{\s*values\("([^"]+)"\)', block.group(2))
            if rise:
                trees[block.group(1)] = [float(v) for v in rise.group(1).split(",")]
        pins[start.group(1)] = {
            "direction": direction.group(1) if direction else "",
            "types": set(re.findall(r"timing_type\s*:\s*(\w+)", body)),
            "related": set(re.findall(r'related_pin\s*:\s*"([^"]+)"', body)),
            "trees": trees,
        }
    return pins


def allowed_without_arcs(config, sdc):
    names = set()
    if config:
        with open(config, "rb") as handle:
            settings = tomllib.load(handle)
        for entry in settings.get("allow", []):
            if entry.get("what") in ("unread_input", "constant_output"):
                names.update(entry.get("names", []))
    if sdc:
        for port in re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", open(sdc).read()):
            names.update(port.split())
    return names


def is_allowed(pin, names):
    bus = pin.split("[")[0]
    return pin in names or bus in names


def check_lib(args):
    views = dict(item.split("=", 1) for item in args.lib)
    unknown = set(views) - set(CORNER_NAMES)
    if unknown:
        raise ValueError(f"unknown corners {sorted(unknown)}")
    corners = [c for c in CORNER_NAMES if c in views]
    result = Result(f"lib {args.design} {' '.join(corners)}")
    lef = read_lef(args.lef)
    signals = {n: p for n, p in lef["pins"].items() if p["use"] == "SIGNAL"}
    allowed = allowed_without_arcs(args.config, args.sdc)
    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        report = None
        result.item(False, f"no sign-off report to compare the clock tree with: {error}")

    midpoints = {}
    means = {}
    for corner in corners:
        text = open(views[corner]).read()
        pins = liberty_pins(text)
        result.item(bool(pins), f"{corner}: {len(pins)} pins in cell {args.design}")
        result.item(re.search(r'\bcell\s*\(\s*"?' + re.escape(args.design) + r'"?\s*\)', text) is not None,
                    f"{corner}: cell {args.design} is defined")

        # Pins against the abstract
        result.item(set(pins) == set(signals),
                    f"{corner}: {len(pins)} Liberty pins against {len(signals)} signal pins of the LEF"
                    + (f", differing: {sorted(set(pins) ^ set(signals))[:8]}" if set(pins) != set(signals) else ""))
        turned = [n for n in set(pins) & set(signals) if pins[n]["direction"] != signals[n]["direction"].lower()]
        result.item(not turned, f"{corner}: {len(turned)} pins with another direction than in the LEF: {turned[:5]}")

        # Arcs
        clocks = sorted(n for n, p in pins.items() if {"min_clock_tree_path", "max_clock_tree_path"} & p["types"])
        bare = []
        for name, pin in sorted(pins.items()):
            if name in clocks or is_allowed(name, allowed):
                continue
            needed = {"rising_edge"} if pin["direction"] == "output" else {"setup_rising"}
            if not needed <= pin["types"] or not pin["related"] & set(args.clocks):
                bare.append(name)
        result.item(not bare, f"{corner}: {len(bare)} pins without their arc to a clock" + (f": {bare[:6]}" if bare else ""))

        # Clock tree against sign-off's mean arrival of the same corner
        if report is None:
            continue
        for clock in args.clocks:
            pin = pins.get(clock)
            trees = pin["trees"] if pin else {}
            if set(trees) != {"min_clock_tree_path", "max_clock_tree_path"}:
                result.item(False, f"{corner}: {clock} has no min and max clock tree path")
                continue
            earliest = trees["min_clock_tree_path"][0]
            latest = trees["max_clock_tree_path"][0]
            key = f"clock_arrival_{clock}_func_{CORNER_NAMES[corner]}_ns"
            figure = report.get("figures", {}).get(key)
            if figure is None:
                result.item(False, f"{corner}: the sign-off report has no {key}")
                continue
            mean = figure * 1000.0
            midpoints[clock, corner] = (earliest + latest) / 2
            means[clock, corner] = mean
            inside = earliest - TREE_MARGIN_PS <= mean <= latest + TREE_MARGIN_PS
            result.item(inside, f"{corner}: {clock} tree {earliest:.1f} to {latest:.1f} ps, sign-off mean {mean:.1f} ps "
                        f"(midpoint off by {midpoints[clock, corner] - mean:+.1f} ps, margin {TREE_MARGIN_PS:.0f})")

    # Each corner's tree must come nearest to that corner's sign-off figure,
    # which a view of the wrong corner or a copy of another fails.
    for clock in args.clocks:
        judged = [c for c in corners if (clock, c) in means]
        if len(judged) < 2:
            continue
        for corner in judged:
            distance = {other: abs(midpoints[clock, other] - means[clock, corner]) for other in judged}
            nearest = min(distance.values())
            alone = [other for other, value in distance.items() if value == nearest]
            result.item(alone == [corner], f"{clock}: sign-off's {corner} mean lies nearest to the {' and '.join(alone)} view")
    return result.finish()


# ------------------------------------------------------------
# Command line
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check hand-off views against their sources")
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="abstract against the DEF")
    lef.add_argument("design")
    lef.add_argument("lef")
    lef.add_argument("layout")
    lef.add_argument("--netlist")
    lef.add_argument("--closed-edges", nargs="*", default=[])
    lef.add_argument("--supply-layers", nargs="*", default=[])
    lef.add_argument("--supply-nets", nargs="*", default=["VDD", "VSS"])
    lef.add_argument("--open-layers", nargs="*", default=[])
    lef.add_argument("--cell-lefs", nargs="*", default=[])

    lib = commands.add_parser("lib", help="timing view against the abstract and sign-off")
    lib.add_argument("design")
    lib.add_argument("--lib", action="append", required=True, help="corner=Liberty, once a corner")
    lib.add_argument("--lef", required=True)
    lib.add_argument("--report", required=True)
    lib.add_argument("--clocks", nargs="+", required=True)
    lib.add_argument("--config")
    lib.add_argument("--sdc")

    args = parser.parse_args()
    try:
        status = check_lef(args) if args.command == "lef" else check_lib(args)
    except (OSError, ValueError, KeyError) as error:
        print(f"{args.command} {args.design}: FAIL, the check could not run: {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
