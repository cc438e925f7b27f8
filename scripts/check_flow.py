#!/usr/bin/env python3
# ============================================================
# check_flow.py
# Flow results of a level against the pending list
# ============================================================

import argparse
import json
import pathlib
import sys

# Stage logs in flow order, with the figures that each may hold
STAGES = [
    "2_1_floorplan",
    "3_3_place_gp",
    "3_4_place_resized",
    "3_5_place_dp",
    "4_1_cts",
    "5_1_grt",
    "5_2_route",
    "5_3_fillcell",
    "6_report",
]

FIGURES = {
    "setup": ("timing__setup__ws", 0.0),
    "setup_total": ("timing__setup__tns", 0.0),
    "hold": ("timing__hold__ws", 0.0),
    "overflow": ("route__overflow", 0),
    "drc": ("route__drc_errors", 0),
    "unrouted": ("route__net__unrouted", 0),
}


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def latest_figures(logs):
    found = {}
    reached = None
    for stage in STAGES:
        path = logs / f"{stage}.json"
        if not path.exists():
            continue
        reached = stage
        for key, value in json.loads(path.read_text()).items():
            for name, (suffix, _) in FIGURES.items():
                if key.endswith(suffix) and isinstance(value, (int, float)):
                    found[name] = (value, stage)
    return reached, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("logs", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, default=pathlib.Path("signoff/pending"))
    parser.add_argument("--stage", default="3_5_place_dp", help="the stage the flow must reach")
    options = parser.parse_args()

    if not options.logs.is_dir():
        print(f"check_flow: no flow logs in {options.logs}")
        return 1
    reached, found = latest_figures(options.logs)
    if reached is None or STAGES.index(reached) < STAGES.index(options.stage):
        print(f"check_flow: {options.level} reached {reached}, not {options.stage}")
        return 1

    listed = pending_keys(options.pending)
    failed = 0
    for name, (value, stage) in sorted(found.items()):
        bound = FIGURES[name][1]
        bad = value < bound if name.startswith(("setup", "hold")) else value > bound
        key = f"flow_{options.level}_{name}"
        if not bad:
            verdict = "STALE" if key in listed else "PASS"
        elif key in listed:
            verdict = "OPEN"
        else:
            verdict = "FAIL"
            failed += 1
        print(f"{verdict:5} {key:28} {value:g} after {stage}")
    print(f"check_flow: {options.level} reached {reached}, {failed} failures not listed in {options.pending}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
