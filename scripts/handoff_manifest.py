#!/usr/bin/env python3
# ============================================================
# handoff_manifest.py
# File list, sums and sign-off record of the hand-off
# ============================================================

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def signoff_record(folder, run):
    """The run's verdict and inputs, or what is wrong with it."""
    path = os.path.join(folder, run, "report.json")
    record = {"run": run, "report": path}
    if not os.path.isdir(os.path.join(folder, run)):
        record.update(found=False, verdict="MISSING", note=f"sign-off run {run} is missing")
        return record
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        record.update(found=False, verdict="MISSING",
                      note=f"sign-off run {run} left no readable report.json ({error.__class__.__name__}); "
                           "it did not finish")
        return record
    record.update(found=True, verdict=report.get("verdict", "UNKNOWN"), release=report.get("release"),
                  not_run=report.get("not_run", []), commit=report.get("commit"),
                  inputs=report.get("inputs", {}))
    if record["commit"] is None:
        record["note"] = "the report records no commit, only the sums of its inputs"
    if record["verdict"] != "PASS":
        record["note"] = f"sign-off run {run} is {record['verdict']}, not PASS"
    return record


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest")
    parser.add_argument("root")
    parser.add_argument("levels", nargs="+", help="revision/level=run")
    parser.add_argument("--signoff", required=True)
    args = parser.parse_args()

    project = os.getcwd()
    changes = git("status", "--porcelain").splitlines()
    manifest = {
        "commit": git("rev-parse", "HEAD").strip(),
        "clean": not changes,
        "changes": changes,
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "levels": [],
    }

    failed = []
    for entry in args.levels:
        folder, run = entry.split("=")
        revision, level = folder.split("/")
        work = os.path.join(args.root, "work", folder)
        record = signoff_record(args.signoff, run)
        inputs = record.get("inputs", {})
        item = {"revision": revision, "level": level, "folder": folder, "signoff": record,
                "files": [], "sources": {}, "checks": {}}
        manifest["levels"].append(item)

        # Files of the level and where each came from
        sources = {}
        if os.path.exists(os.path.join(work, "sources")):
            for line in open(os.path.join(work, "sources")):
                words = line.split()
                sources[words[0]] = words[1:]
        directory = os.path.join(args.root, folder)
        names = sorted(os.listdir(directory)) if os.path.isdir(directory) else []
        for name in names:
            path = os.path.join(directory, name)
            item["files"].append({"name": name, "size": os.path.getsize(path), "sha256": sha256(path),
                                  "from": [os.path.relpath(s, project) for s in sources.get(name, [])]})
        if not names:
            failed.append(f"{folder}: no files")

        # Sources against the run's inputs
        for source in sorted({s for words in sources.values() for s in words}):
            key = os.path.relpath(source, project)
            state = {"sha256": sha256(source) if os.path.exists(source) else None}
            if key in inputs:
                state["signoff_input"] = "same" if inputs[key] == state["sha256"] else "differs"
            else:
                state["signoff_input"] = "not an input of the run"
            item["sources"][key] = state

        # Checks
        status_file = os.path.join(work, "check_status")
        for log in sorted(os.listdir(work)) if os.path.isdir(work) else []:
            if log.startswith("check_") and log.endswith(".log"):
                lines = open(os.path.join(work, log)).read().splitlines()
                item["checks"][log[:-4]] = lines[-1] if lines else "no output"
        checked = os.path.exists(status_file) and open(status_file).read().strip() == "0"
        if not checked:
            failed.append(f"{folder}: checks failed or did not run")
        if record["verdict"] != "PASS":
            failed.append(f"{folder}: {record.get('note')}")

    with open(os.path.join(args.root, "MANIFEST.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")

    # Summary
    print(f"commit {manifest['commit']}, {'clean' if manifest['clean'] else 'with uncommitted changes'}")
    for item in manifest["levels"]:
        record = item["signoff"]
        print(f"{item['folder']:<14} run {record['run']:<12} {record['verdict']:<8} "
              f"{len(item['files'])} files, {sum(f['size'] for f in item['files']) / 1e6:.0f} MB")
        for source, state in item["sources"].items():
            if state["signoff_input"] != "not an input of the run":
                print(f"  {source}: {state['signoff_input']} as judged")
        for name, last in item["checks"].items():
            print(f"  {last}")
    for line in failed:
        print(f"handoff: {line}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
