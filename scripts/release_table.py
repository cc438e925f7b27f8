#!/usr/bin/env python3
# ============================================================
# release_table.py
# Figures of the four sign-off runs as a table
# ============================================================

import argparse
import json
import re
import sys
from pathlib import Path

RUNS = ["tce_slice", "tce_top", "tce_slice-b", "tce_top-b"]


def fail(message):
    print(f"release_table: {message}", file=sys.stderr)
    sys.exit(1)


def load(folder, run):
    path = folder / run / "report.json"
    if not path.is_file():
        fail(f"no report at {path}")
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} does not parse: {error}")


def figure(report, name, scale=1.0, digits=1, unit=""):
    if name not in report["figures"]:
        fail(f"{report['name']}: no figure {name}")
    return f"{report['figures'][name] * scale:,.{digits}f}{unit}"


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry["text"]
    fail(f"{report['name']}: no item {check}:{name}")


def ir_rails(report):
    rails = []
    for rail in ("VDD", "VSS"):
        text = item(report, "ir", f"drop/{rail}")
        match = re.match(r"([\d.]+) %", text)
        if not match:
            fail(f"{report['name']}: unread IR item '{text}'")
        rails.append(f"{float(match.group(1)):.2f}% {rail}")
    return ", ".join(rails)


def caught(report, name):
    text = item(report, "mutants", name)
    match = re.search(r"(\d+) of (\d+) caught", text)
    if not match:
        fail(f"{report['name']}: unread mutants item '{text}'")
    return f"{match.group(1)} of {match.group(2)}"


def sampled(report):
    for note in report["checks"]["drc"].get("notes", []):
        match = re.search(r"deck ran on (\d+) of the die's (\d+) windows", note)
        if match:
            return f"{match.group(1)} of {match.group(2)} windows"
    fail(f"{report['name']}: no sampled-window note in drc")


def slvt(figures_file, run):
    if figures_file is None:
        return "not given"
    for line in figures_file.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == run:
            return fields[1]
    fail(f"no SLVT share of {run} in {figures_file}")


def area(report):
    goal = [entry for entry in report["checks"].get("goals", {}).get("items", [])
            if entry["name"].startswith("die_area_um2")]
    value = figure(report, "die_area_um2", digits=1, unit=" um2")
    if not goal:
        return f"{value}, goal not judged in this run"
    met = all(entry["status"] == "pass" for entry in goal)
    return f"{value}, goal {'met' if met else 'missed'}"


def rows(report, run, figures_file):
    status = report["verdict"]
    eco = "inside the slice" if run.endswith("-b") else "none (base)"
    if "eco_instances" in report["figures"]:
        eco = (f"{figure(report, 'eco_instances', digits=0)} instances "
               f"({figure(report, 'cells_added', digits=0)} added, "
               f"{figure(report, 'cells_resized', digits=0)} resized, "
               f"{figure(report, 'cells_moved', digits=0)} moved)")
    setup = report["figures"]["setup_slack_func_SS_ns"]
    return [
        ("Verdict", f"SIGNOFF {status}" + (" (release bars)" if report.get("release") else "")),
        ("Setup WNS, TNS (SS)", f"{figure(report, 'setup_slack_func_SS_ns', 1000, 1, ' ps')}, "
                                + ("0" if setup >= 0 else "negative")),
        ("Hold (FF, SS)", f"{figure(report, 'hold_slack_func_FF_ns', 1000, 1, ' ps')}, "
                          f"{figure(report, 'hold_slack_func_SS_ns', 1000, 1, ' ps')}"),
        ("Shift setup (SS)", figure(report, "setup_slack_shift_SS_ns", 1, 2, " ns")),
        ("Die area (goal)", area(report)),
        ("Utilization", figure(report, "utilisation_pct", 1, 1, "%")),
        ("IR drop per rail", ir_rails(report)),
        ("Clock insertion, skew (SS)", f"{figure(report, 'clock_latency_ns', 1000, 0, ' ps')}, "
                                       f"{figure(report, 'clock_skew_ns', 1000, 0, ' ps')}"),
        ("SLVT share, final netlist", slvt(figures_file, run)),
        ("Router, deck DRC", f"{figure(report, 'router_violations', digits=0)}, "
                             f"{figure(report, 'drc_violations', digits=0)} ({sampled(report)})"),
        ("Coverage (lines, branches)", f"{figure(report, 'lines_percent', 1, 2, '%')}, "
                                       f"{figure(report, 'branches_percent', 1, 2, '%')}"),
        ("Mutants (all, control)", f"{caught(report, 'all')}, {caught(report, 'control')}"),
        ("ECO disturbance", eco),
        ("Power", figure(report, "power_mw", 1, 1, " mW")),
    ]


def table(reports, figures_file, absent):
    present = [rows(reports[run], run, figures_file) for run in RUNS if run not in absent]
    if not present:
        fail("every run is absent")
    names = [name for name, _ in present[0]]
    columns = []
    for run in RUNS:
        if run in absent:
            columns.append([("Verdict", absent[run])] + [(name, "no finished run") for name in names[1:]])
        else:
            columns.append(rows(reports[run], run, figures_file))
    header = ["Figure"] + RUNS
    body = [[name] + [column[index][1] for column in columns] for index, name in enumerate(names)]
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="figures of the four sign-off runs")
    parser.add_argument("signoff", type=Path, help="folder of the sign-off runs")
    parser.add_argument("--slvt", type=Path, help="file of 'RUN SHARE' lines")
    parser.add_argument("--run", action="append", default=[], metavar="NAME=FOLDER",
                        help="take a run's report from another folder")
    parser.add_argument("--absent", action="append", default=[], metavar="NAME=VERDICT",
                        help="a run with no finished report, and the verdict text to print")
    arguments = parser.parse_args()
    folders = {run: arguments.signoff / run for run in RUNS}
    absent = {}
    for entry in arguments.absent:
        name, _, text = entry.partition("=")
        if name not in folders or not text:
            fail(f"bad --absent {entry}")
        absent[name] = text
    for entry in arguments.run:
        name, _, folder = entry.partition("=")
        if name not in folders or not folder:
            fail(f"bad --run {entry}")
        folders[name] = Path(folder)
    reports = {run: load(folders[run].parent, folders[run].name) for run in RUNS if run not in absent}
    print(".. Generated by scripts/release_table.py from the sign-off reports; not edited by hand.")
    print()
    print(table(reports, arguments.slvt, absent))


if __name__ == "__main__":
    main()
