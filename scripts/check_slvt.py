#!/usr/bin/env python3
# ============================================================
# check_slvt.py
# SLVT share of a netlist or layout
# ============================================================

import argparse
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Fill, decap and tap cells carry no logic and are not in the netlist, so
# they are left out of a layout's count as well.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^fakeram")

KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "parameter", "localparam", "defparam"}


class CheckError(Exception):
    pass


# ------------------------------------------------------------
# Readers
# ------------------------------------------------------------

def read_verilog(path, modules):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1).lstrip("\\"), match.group(2)
        masters = []
        for statement in body.split(";")[1:]:
            tokens = statement.split()
            if len(tokens) < 2 or tokens[0] in KEYWORDS or tokens[0].startswith("`"):
                continue
            if "(" not in statement:
                continue
            masters.append(tokens[0])
        modules[name] = masters


def read_def(path, modules):
    name = None
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if name is None:
                found = re.match(r"\s*DESIGN\s+(\S+)\s*;", line)
                if found:
                    name = found.group(1)
            if re.match(r"\s*COMPONENTS\s+\d+", line):
                inside = True
            elif re.match(r"\s*END\s+COMPONENTS", line):
                break
            elif inside:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    masters.append(found.group(2))
    if name is None or not inside:
        raise CheckError(f"{path}: no design or no components")
    modules[name] = masters


# ------------------------------------------------------------
# Counting
# ------------------------------------------------------------

def count(modules, name, stack=()):
    if name in stack:
        raise CheckError(f"module {name} instantiates itself")
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    for master in modules[name]:
        cell = CELL.search(master)
        if PHYSICAL.match(master) or MACRO.match(master):
            continue
        if cell:
            counts[FLAVOURS[cell.group(1)]] += 1
        elif master in modules:
            below = count(modules, master, stack + (name,))
            for flavour in counts:
                counts[flavour] += below[flavour]
        else:
            raise CheckError(f"{name}: master {master} is neither a kit cell, a macro nor a module read")
    return counts


def own(modules, name):
    reduced = {name: [master for master in modules[name] if master not in modules]}
    return count(reduced, name)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of cells against a limit")
    parser.add_argument("--top", required=True, help="design to count")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    parser.add_argument("--label", default="", help="name of the layout in the report")
    parser.add_argument("files", nargs="+", help="Verilog netlists (.v) or DEF layouts (.def)")
    arguments = parser.parse_args()

    try:
        modules = {}
        for path in arguments.files:
            if path.endswith(".def"):
                read_def(path, modules)
            else:
                read_verilog(path, modules)
        if arguments.top not in modules:
            raise CheckError(f"{arguments.top} is in none of the files")

        rows = [("own cells", own(modules, arguments.top))]
        if any(master in modules for master in modules[arguments.top]):
            rows.append(("with blocks", count(modules, arguments.top)))
    except (CheckError, OSError) as error:
        print(f"check_slvt: {error}")
        return 2

    label = arguments.label or arguments.top
    print(f"{'Layout':<16} {'Cells':<12} {'Total':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'Share':>7}")
    failed = 0
    for scope, counts in rows:
        total = sum(counts.values())
        if total == 0:
            print(f"check_slvt: {label} {scope}: no kit cells")
            return 2
        share = 100.0 * counts["SLVT"] / total
        print(f"{label:<16} {scope:<12} {total:>8} {counts['LVT']:>8} {counts['RVT']:>8} "
              f"{counts['SLVT']:>8} {share:>6.1f}%")
        if share > arguments.limit:
            failed += 1
    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict}  slvt_share  {label}, at most {arguments.limit:g}% of cells")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
