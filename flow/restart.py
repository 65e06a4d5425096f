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

Synthesis is cheap and the later stages are not, and the floorplan reads only the synthesised
database and its constraints. So where only the RTL changes (an assertion or a comment), not the
design file, the flow configuration or the constraints, which later stages read too, and the
later stages' stamps still hold against the previous synthesis, those later results are held:
only synthesis is removed, and the Makefile synthesises again and calls this script with
--after-synthesis. If 1_synth.odb and 1_synth.sdc then equal, byte for byte, those that the held
results were built from, the held results are stamped anew and kept; otherwise they are removed
as before.
"""

import argparse
import hashlib
import json
import os
import pathlib
import shutil
import time


# The design file and flow configuration, as paths from the root. A derivative build names its own.
DESIGN = "design.json"
CONFIGS = ["flow/config.mk"]
# Scripts of the ECO variant, whose results follow the last stage: the typical-corner clock slew
# repair and the timing ECO after it
ECO_SCRIPTS = ["flow/clock_slew.tcl", "flow/eco.tcl", "flow/eco_common.tcl", "flow/spef_opens.py"]


def stage_inputs(root):
    design = json.loads((root / DESIGN).read_text())
    synth = [DESIGN, *design["files"], *CONFIGS, *sorted(
        str(path.relative_to(root)) for path in (root / "constraints").glob("*.sdc"))]
    synth.append("flow/after_synthesis.tcl")
    floorplan = ["flow/floorplan.tcl", "flow/tracks.tcl", "flow/scan_replace.tcl", "flow/pdn.tcl"]
    place = ["flow/scan_stitch.tcl", "flow/after_global_place.tcl"]
    clock = ["flow/clock_tree.tcl", "flow/after_clock_tree.tcl"]
    route = ["flow/global_route.tcl"]
    return [("1_", synth), ("2_", floorplan), ("3_", place), ("4_", clock), ("5_", route), ("6_", [])]


def shared_inputs(root):
    """Inputs of synthesis that later stages read too: these must not change for a hold."""
    return [DESIGN, *CONFIGS, *sorted(
        str(path.relative_to(root)) for path in (root / "constraints").glob("*.sdc"))]


def digest(root, previous, names, settings=""):
    hasher = hashlib.sha1(previous.encode())
    hasher.update(settings.encode())
    for name in names:
        hasher.update(name.encode())
        hasher.update((root / name).read_bytes())
    return hasher.hexdigest()


def synthesis_digest(results):
    """The floorplan stage's inputs from synthesis, byte for byte."""
    hasher = hashlib.sha1()
    for name in ("1_synth.odb", "1_synth.sdc"):
        hasher.update(name.encode())
        hasher.update((results / name).read_bytes())
    return hasher.hexdigest()


def stage_logs(logs, prefix):
    """The flow's make takes some stages' logs as targets, so they are dated with the results."""
    if not logs or not logs.is_dir():
        return []
    return sorted(logs.glob(f"{prefix}*.log"))


def touch(paths, when):
    for path in paths:
        os.utime(path, (when, when))


def main():
    global DESIGN, CONFIGS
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
    parser.add_argument("--after-synthesis", action="store_true",
                        help="judge the held results against the new synthesis")
    parser.add_argument("--design", default="design.json", help="design file, from the root")
    parser.add_argument("--config", action="append", help="flow configuration files, from the root")
    args = parser.parse_args()
    DESIGN = args.design
    CONFIGS = args.config or CONFIGS

    args.stamps.mkdir(parents=True, exist_ok=True)
    held_file = args.stamps / "held.json"
    if args.after_synthesis:
        return after_synthesis(args, held_file)
    if held_file.exists():
        # A run that held results stopped before judging them: nothing vouches for them
        held_file.unlink()
        for order, (prefix, _) in enumerate(stage_inputs(args.root)):
            if order > 0:
                (args.stamps / f"{prefix}stage.sha1").unlink(missing_ok=True)
        (args.stamps / "eco.sha1").unlink(missing_ok=True)

    stages = stage_inputs(args.root)
    shared = digest(args.root, "", shared_inputs(args.root))
    shared_stamp = args.stamps / "shared.sha1"
    previous = ""
    valid = True
    held = None
    now = time.time()
    for order, (prefix, names) in enumerate(stages):
        current = digest(args.root, previous, names, args.placement_settings if prefix == "3_" else "")
        stamp = args.stamps / f"{prefix}stage.sha1"
        stamped = stamp.read_text().strip() if stamp.exists() else None
        results = sorted(args.results.glob(f"{prefix}*")) if args.results.is_dir() else []
        if held is not None:
            # Later stages are judged against the previous synthesis's chain and left undated
            held_current = digest(args.root, held["chain"], names,
                                  args.placement_settings if prefix == "3_" else "")
            if held["valid"] and stamped == held_current and results:
                held["kept"].append(prefix)
            else:
                if held["valid"] and results:
                    print(f"flow inputs of stage {prefix}* changed: its results and later ones are removed")
                held["valid"] = False
                for result in results:
                    result.unlink()
            held["chain"] = held_current
            continue
        if valid and stamped == current:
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
            touch(results + stage_logs(args.logs, prefix), now + order)
        else:
            synthesised = all((args.results / name).exists() for name in ("1_synth.odb", "1_synth.sdc"))
            shared_same = shared_stamp.exists() and shared_stamp.read_text().strip() == shared
            if order == 0 and valid and stamped and synthesised and shared_same:
                # Synthesis's inputs changed: hold the later stages until it has run again
                held = {"chain": stamped, "valid": True, "kept": [],
                        "synthesis": synthesis_digest(args.results)}
                print("flow inputs of synthesis changed: it is redone, and later results are held "
                      "until its database can be compared")
            elif valid and results:
                print(f"flow inputs of stage {prefix}* changed: its results and later ones are removed")
            if order == 0 and args.objects and args.objects.is_dir():
                if held is None:
                    shutil.rmtree(args.objects)
                else:
                    # Made from the configuration, which is the same: kept, and dated before
                    # the new synthesis
                    for item in args.objects.rglob("*"):
                        os.utime(item, (now - 1, now - 1))
            valid = False
            for result in results:
                result.unlink()
            stamp.write_text(current + "\n")
        previous = current

    # The part of synthesis's inputs that later stages read too, as the stamp of synthesis holds it
    shared_stamp.write_text(shared + "\n")

    # The ECO variant follows the last stage and its own scripts
    eco_names = ECO_SCRIPTS
    if args.eco_results:
        current = digest(args.root, previous, eco_names)
        stamp = args.stamps / "eco.sha1"
        stamped = stamp.read_text().strip() if stamp.exists() else None
        results = sorted(args.eco_results.glob("*")) if args.eco_results.is_dir() else []
        if held is not None:
            held_current = digest(args.root, held["chain"], eco_names)
            if held["valid"] and stamped == held_current and results:
                held["kept"].append("eco")
            else:
                if held["valid"] and results:
                    print("flow inputs of the ECO changed: its results are removed")
                for result in results:
                    result.unlink()
        elif valid and stamped == current:
            touch(results + stage_logs(args.eco_logs, ""), now + 10)
        else:
            if valid and results:
                print("flow inputs of the ECO changed: its results are removed")
            for result in results:
                result.unlink()
            stamp.write_text(current + "\n")

    if held is not None:
        if held["kept"]:
            held_file.write_text(json.dumps({"synthesis": held["synthesis"], "kept": held["kept"]}) + "\n")
        else:
            print("no later results to hold")
            write_stamps(args)
    return 0


def write_stamps(args):
    """Stamps of every stage after synthesis, from the inputs as they are now."""
    previous = ""
    stamps = {}
    for prefix, names in stage_inputs(args.root):
        previous = digest(args.root, previous, names, args.placement_settings if prefix == "3_" else "")
        stamps[prefix] = previous
    stamps["eco"] = digest(args.root, previous, ECO_SCRIPTS)
    for key, value in stamps.items():
        if key == "1_":
            continue
        name = "eco.sha1" if key == "eco" else f"{key}stage.sha1"
        (args.stamps / name).write_text(value + "\n")


def after_synthesis(args, held_file):
    if not held_file.exists():
        return 0
    held = json.loads(held_file.read_text())
    held_file.unlink()
    now = time.time()
    new = synthesis_digest(args.results)
    same = new == held["synthesis"]
    if same:
        print("synthesis gave the same database and constraints: the held results are kept "
              f"({', '.join(held['kept'])})")
    else:
        print("synthesis gave a different database: the held results are removed")
    for order, (prefix, _) in enumerate(stage_inputs(args.root)):
        if order == 0 or prefix not in held["kept"]:
            continue
        results = sorted(args.results.glob(f"{prefix}*"))
        if same:
            touch(results + stage_logs(args.logs, prefix), now + order)
        else:
            for result in results:
                result.unlink()
    if "eco" in held["kept"] and args.eco_results:
        results = sorted(args.eco_results.glob("*"))
        if same:
            touch(results + stage_logs(args.eco_logs, ""), now + 10)
        else:
            for result in results:
                result.unlink()
    write_stamps(args)
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
