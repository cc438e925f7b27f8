#!/usr/bin/env python3
# ============================================================
# handoff_lef.py
# Keep-out opening and supply pins in an abstract
# ============================================================

import argparse
import re
import sys

from defread import Layout, keepout, overlaps


def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def rect_line(rect, units, indent):
    return indent + "RECT  " + " ".join(microns(v, units) for v in rect) + " ;\n"


def parse_rect(line, units):
    values = [float(v) for v in line.split()[1:5]]
    return tuple(round(v * units) for v in values)


def cut_out(rect, hole):
    """The parts of a rectangle outside a hole, as up to four rectangles."""
    if not overlaps(rect, hole):
        return [rect]
    x1, y1, x2, y2 = rect
    hx1, hy1, hx2, hy2 = max(hole[0], x1), max(hole[1], y1), min(hole[2], x2), min(hole[3], y2)
    parts = [
        (x1, y1, x2, hy1),
        (x1, hy2, x2, y2),
        (x1, hy1, hx1, hy2),
        (hx2, hy1, x2, hy2),
    ]
    return [p for p in parts if p[2] > p[0] and p[3] > p[1]]


def main():
    parser = argparse.ArgumentParser(description="Post-process an abstract LEF against its DEF")
    parser.add_argument("abstract")
    parser.add_argument("layout")
    parser.add_argument("output")
    parser.add_argument("--supply-layers", nargs="*", default=[])
    parser.add_argument("--supply-nets", nargs="*", default=["VDD", "VSS"])
    parser.add_argument("--open-layers", nargs="*", default=[],
                        help="layers whose obstruction leaves the DEF's keep-out open")
    args = parser.parse_args()

    layout = Layout(args.layout)
    units = layout.units

    # Keep-out boxes by layer
    holes = {}
    if args.open_layers:
        boxes = keepout(layout, args.open_layers)
        if not boxes:
            sys.exit("handoff_lef: the DEF has no keep-out to open")
        holes = {layer: boxes for layer in args.open_layers}

    # Supply straps by net and layer
    straps = {}
    for net, layer, rect in layout.special:
        if net in args.supply_nets and layer in args.supply_layers:
            straps.setdefault(net, {}).setdefault(layer, []).append(rect)
    for net in args.supply_nets:
        for layer in args.supply_layers:
            if not straps.get(net, {}).get(layer):
                sys.exit(f"handoff_lef: {net} has no strap on {layer} in the DEF")

    lines = open(args.abstract).readlines()
    output = []
    pin = None
    in_obs = False
    obs_layer = None
    skip_port = False
    port = []
    done_pins = set()
    for line in lines:
        words = line.split()
        head = words[0] if words else ""

        # Supply pins: shapes on the supply layers come from the DEF's straps
        if head == "PIN" and len(words) > 1:
            pin = words[1]
        if pin in args.supply_nets and args.supply_layers:
            if head == "PORT":
                port = [line]
                continue
            if port:
                port.append(line)
                if head == "END" and len(words) == 1:
                    kept = []
                    layer = None
                    for item in port[1:-1]:
                        parts = item.split()
                        if parts[0] == "LAYER":
                            layer = parts[1]
                        if layer not in args.supply_layers:
                            kept.append(item)
                    if any(item.split()[0] == "RECT" for item in kept):
                        output.append(port[0])
                        output.extend(kept)
                        output.append(port[-1])
                    port = []
                continue
            if head == "END" and words[1:2] == [pin]:
                output.append("    PORT\n")
                for layer in args.supply_layers:
                    output.append(f"      LAYER {layer} ;\n")
                    for rect in sorted(straps[pin][layer]):
                        output.append(rect_line(rect, units, "        "))
                output.append("    END\n")
                done_pins.add(pin)
        if head == "END" and words[1:2] == [pin]:
            pin = None

        # Obstructions: supply layers left to the pins, keep-out holes opened
        if head == "OBS":
            in_obs = True
        elif in_obs and head == "END":
            in_obs = False
        elif in_obs and head == "LAYER":
            obs_layer = words[1]
            if obs_layer in args.supply_layers:
                continue
        elif in_obs and head == "RECT":
            if obs_layer in args.supply_layers:
                continue
            if obs_layer in holes:
                parts = [parse_rect(line, units)]
                for hole in holes[obs_layer]:
                    parts = [piece for part in parts for piece in cut_out(part, hole)]
                indent = line[: len(line) - len(line.lstrip())]
                output.extend(rect_line(part, units, indent) for part in parts)
                continue
        output.append(line)

    missing = [net for net in args.supply_nets if args.supply_layers and net not in done_pins]
    if missing:
        sys.exit(f"handoff_lef: the abstract has no pin for {' '.join(missing)}")

    with open(args.output, "w") as handle:
        handle.writelines(output)


if __name__ == "__main__":
    main()
