#!/usr/bin/env python3
# ============================================================
# keepout_crossings.py
# Routed nets crossing the keep-out's centre line
# ============================================================

import re
import sys

LAYERS = ("M2", "M4", "M6")

# Keep-out (367.231, 186.820) to (407.231, 226.820) um and its 15.1 um strips
CENTRE_X = 387231
BANDS = {
    "strip above":   (226820, 241920),
    "over keep-out": (186820, 226820),
    "strip below":   (171720, 186820),
}

if len(sys.argv) != 2:
    sys.exit("usage: keepout_crossings.py TOP.def")

crossing = {(band, layer): set() for band in BANDS for layer in LAYERS}
point = re.compile(r"(ROUTED|NEW|FIXED|COVER)\s+(M\d)|\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\)")
in_nets = False
seen_nets = False
net = layer = last = None

with open(sys.argv[1]) as design:
    for line in design:
        if line.startswith("NETS "):
            in_nets = seen_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text = line.strip()
        if text.startswith("- "):
            net, layer, last = text.split()[1], None, None
        for keyword, name, x, y in point.findall(text):
            if keyword:
                layer, last = name, None
                continue
            if layer is None:
                continue
            here = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None and layer in LAYERS and last[1] == here[1] \
                    and min(last[0], here[0]) <= CENTRE_X <= max(last[0], here[0]):
                for band, (low, high) in BANDS.items():
                    if low <= here[1] <= high:
                        crossing[(band, layer)].add(net)
            last = here

if not seen_nets:
    sys.exit("keepout_crossings: no NETS section in the DEF")

print(f"{'Band':16} " + " ".join(f"{layer:>6}" for layer in LAYERS))
for band in BANDS:
    print(f"{band:16} " + " ".join(f"{len(crossing[(band, layer)]):>6}" for layer in LAYERS))
print(f"nets crossing: {len(set().union(*crossing.values()))}")
