#!/usr/bin/env python3
# ============================================================
# check_clocks.py
# Core clock arrivals of the clock report against targets
# ============================================================

import argparse
import sys

# ------------------------------------------------------------
# Targets
# ------------------------------------------------------------

TOP_SKEW_PS = 40.0
LEVEL_DIFFERENCE_PS = 40.0
CORNERS = ("slow", "typical", "fast")
CLOCK = "clk"


class CheckError(Exception):
    pass


def read_report(path):
    rows = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if not lines or lines[0][0] != "Corner":
        raise CheckError(f"{path}: not a clock report")
    for fields in lines[1:]:
        if len(fields) != 8:
            raise CheckError(f"{path}: unreadable row {' '.join(fields)}")
        corner, clock, sinks = fields[:3]
        count = int(fields[3])
        low, mean, high, skew = (float(value) for value in fields[4:])
        rows[(corner, clock, sinks)] = (count, low, mean, high, skew)
    return rows


def row(rows, path, corner, sinks):
    key = (corner, CLOCK, sinks)
    if key not in rows:
        raise CheckError(f"{path}: no {sinks} row of {CLOCK} at {corner}")
    return rows[key]


# Sinks of the top's own tree: its registers and the SRAM clock pins. The
# slices' registers are judged by their mean arrival, below.
def top_tree(rows, path, corner):
    groups = [row(rows, path, corner, "registers")]
    if (corner, CLOCK, "memories") in rows:
        groups.append(rows[(corner, CLOCK, "memories")])
    count = sum(group[0] for group in groups)
    low = min(group[1] for group in groups)
    high = max(group[3] for group in groups)
    mean = sum(group[0] * group[2] for group in groups) / count
    return count, low, mean, high


def main():
    parser = argparse.ArgumentParser(description="Clock arrivals of both levels against the targets")
    parser.add_argument("--slice", required=True, help="clock report of the slice alone")
    parser.add_argument("--top", required=True, help="clock report of the top with its slices")
    parser.add_argument("--label", default="", help="name of the revision in the report")
    arguments = parser.parse_args()

    try:
        slice_rows = read_report(arguments.slice)
        top_rows = read_report(arguments.top)
        figures = []
        for corner in CORNERS:
            alone = row(slice_rows, arguments.slice, corner, "registers")
            placed = row(top_rows, arguments.top, corner, "slice_registers")
            figures.append((corner, alone, placed, top_tree(top_rows, arguments.top, corner)))
    except (CheckError, OSError, ValueError) as error:
        print(f"check_clocks: {error}")
        return 2

    label = arguments.label or "clk"
    print(f"{'Corner':<8} {'Sinks':<24} {'Count':>6} {'Min':>8} {'Mean':>8} {'Max':>8} {'Skew':>8}")
    for corner, alone, placed, tree in figures:
        for sinks, (count, low, mean, high) in (("slice alone", alone[:4]),
                                                 ("slice in the top", placed[:4]),
                                                 ("top registers, SRAMs", tree)):
            print(f"{corner:<8} {sinks:<24} {count:>6} {low:>8.1f} {mean:>8.1f} {high:>8.1f} {high - low:>8.1f}")

    # The slice port budgets count from each level's mean arrival, so the
    # difference between the two means is what the budget must cover.
    failed = 0
    for corner, alone, placed, tree in figures:
        skew = tree[3] - tree[1]
        difference = abs(tree[2] - placed[2])
        for name, value, limit in (("top_skew", skew, TOP_SKEW_PS),
                                   ("level_difference", difference, LEVEL_DIFFERENCE_PS)):
            verdict = "PASS" if value <= limit else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict}  {name}  {label} {corner}: {value:.1f} ps, at most {limit:g} ps")
        print(f"FIGURE  slice_insertion  {label} {corner}: {alone[1]:.1f} to {alone[3]:.1f} ps "
              f"(mean {alone[2]:.1f}), skew {alone[3] - alone[1]:.1f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
