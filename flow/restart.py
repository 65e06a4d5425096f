#!/usr/bin/env python3
"""Keeps each flow stage whose inputs have the same content as at its last run.

OpenROAD-flow-scripts decides by file dates, and a new checkout gives every file a new
date. For each stage in order we hash its inputs (and the hash of the stage before). Where
the hash matches the stamp left by the last run, the stage's results are touched in order so
that make keeps them; from the first stage that differs on, the results are removed.
The flow's objects (its copies of the libraries and the synthesis constraints) are made from
the configuration, so they are kept and dated before the results while synthesis is kept, and
removed with it otherwise: the flow's make would otherwise remake them from the configuration's
new date and then synthesise again.
"""

import argparse
import hashlib
import json
import os
import pathlib
import shutil
import time


def stage_inputs(root):
    design = json.loads((root / "design.json").read_text())
    synth = ["design.json", *design["files"], "flow/config.mk", *sorted(
        str(path.relative_to(root)) for path in (root / "constraints").glob("*.sdc"))]
    synth.append("flow/after_synthesis.tcl")
    floorplan = ["flow/floorplan.tcl", "flow/tracks.tcl", "flow/scan_replace.tcl", "flow/pdn.tcl"]
    place = ["flow/scan_stitch.tcl", "flow/after_global_place.tcl"]
    clock = ["flow/clock_tree.tcl", "flow/after_clock_tree.tcl"]
    route = ["flow/global_route.tcl"]
    return [("1_", synth), ("2_", floorplan), ("3_", place), ("4_", clock), ("5_", route), ("6_", [])]


def digest(root, previous, names, settings=""):
    hasher = hashlib.sha1(previous.encode())
    hasher.update(settings.encode())
    for name in names:
        hasher.update(name.encode())
        hasher.update((root / name).read_bytes())
    return hasher.hexdigest()


def stage_logs(logs, prefix):
    """The flow's make takes some stages' logs as targets, so they are dated with the results."""
    if not logs or not logs.is_dir():
        return []
    return sorted(logs.glob(f"{prefix}*.log"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", required=True, type=pathlib.Path)
    parser.add_argument("--results", required=True, type=pathlib.Path)
    parser.add_argument("--stamps", required=True, type=pathlib.Path)
    parser.add_argument("--objects", type=pathlib.Path)
    parser.add_argument("--logs", type=pathlib.Path)
    parser.add_argument("--eco-results", type=pathlib.Path)
    parser.add_argument("--eco-logs", type=pathlib.Path)
    parser.add_argument("--placement-settings", default="",
                        help="settings given on the command line that change placement (CI's)")
    args = parser.parse_args()

    args.stamps.mkdir(parents=True, exist_ok=True)
    previous = ""
    valid = True
    now = time.time()
    for order, (prefix, names) in enumerate(stage_inputs(args.root)):
        current = digest(args.root, previous, names, args.placement_settings if prefix == "3_" else "")
        stamp = args.stamps / f"{prefix}stage.sha1"
        results = sorted(args.results.glob(f"{prefix}*")) if args.results.is_dir() else []
        if valid and stamp.exists() and stamp.read_text().strip() == current:
            if order == 0 and args.objects and args.objects.is_dir():
                for item in args.objects.rglob("*"):
                    os.utime(item, (now - 1, now - 1))
            # The clock period that synthesis reads is taken from the SDC into a file of its own,
            # which the stage's prefix does not match; left older than a new checkout's SDC, it
            # made ORFS synthesize again in a fresh clone beside a kept build.
            if order == 0:
                for extra in ("clock_period.txt", "mem.json"):
                    if (args.results / extra).exists():
                        os.utime(args.results / extra, (now - 0.5, now - 0.5))
            for result in results + stage_logs(args.logs, prefix):
                os.utime(result, (now + order, now + order))
        else:
            if valid and results:
                print(f"flow inputs of stage {prefix}* changed: its results and later ones are removed")
            if order == 0 and args.objects and args.objects.is_dir():
                shutil.rmtree(args.objects)
            valid = False
            for result in results:
                result.unlink()
            stamp.write_text(current + "\n")
        previous = current

    # The ECO variant follows the last stage and its own script
    if args.eco_results:
        current = digest(args.root, previous, ["flow/eco.tcl", "flow/spef_opens.py"])
        stamp = args.stamps / "eco.sha1"
        results = sorted(args.eco_results.glob("*")) if args.eco_results.is_dir() else []
        if valid and stamp.exists() and stamp.read_text().strip() == current:
            for result in results + stage_logs(args.eco_logs, ""):
                os.utime(result, (now + 10, now + 10))
        else:
            if valid and results:
                print("flow inputs of the ECO changed: its results are removed")
            for result in results:
                result.unlink()
            stamp.write_text(current + "\n")


if __name__ == "__main__":
    main()
