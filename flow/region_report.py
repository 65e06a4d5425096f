#!/usr/bin/env python3
"""Per-region clock and idle power report of the final layout, judged against the specification's targets."""

import argparse
import os
import re
import sys
from pathlib import Path

# Targets of the specification (clocks, gating and idle power)
INSERTION_MAX_NS = 2.7
SKEW_MAX_NS = {"clk_core": 0.6, "clk_smp": 0.8, "clk_ring": 0.8}
GATED_SHARE_MIN_PCT = 90.0
IDLE_RATIO_MAX_PCT = 15.0

# Channels served by each lane, and the lane count that the specification's full load assumes
CHANNELS_PER_LANE = 12
SPECIFICATION_LANES = 4
BLOCK_US = 250.0

CLOCK_ROW = re.compile(r"^(clk_\w+)\s+(\S+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(-?\d+\.\d+)\s*$")
MACRO_PIN = re.compile(r"^\s+(\S+/[AB]_CLK)\s+(\S+)\s*$")
GATED = re.compile(r"^clk_core flops behind a gate: (\d+) of (\d+) \((\d+\.\d+)%\)\s*$")
GATE_SLACK = re.compile(r"^\s+(\S+)\s+(-?\d+\.\d+) ns\s*$")
LATEST_SINK = re.compile(r"^\s+(clk_\w+)\s+(\S+)\s+(-?\d+\.\d+) ns\s*$")
WORST_SLACK = re.compile(r"^\s+worst\s+(-?\d+\.\d+) ns \((\S+)\)\s*$")
WINDOW = re.compile(r"^window (full|idle): (\w+) (\d+) ns to (\w+) (\d+) ns")
POWER = re.compile(r"^(full|idle)\s+annotated (\d+) of (\d+) pins \((\d+\.\d+)%\), standard cells (\d+\.\d+) mW, macros (\d+\.\d+) mW\s*$")
RATIO = re.compile(r"^idle ratio (\d+\.\d+)% ")


def number(text):
    return None if text == "-" else float(text)


def read_clock_report(path, failures):
    """Rows, macro clock pins, gated share and gate slacks of the clock report."""
    found = {"rows": [], "macro_pins": [], "gated": None, "slacks": {}, "worst": None, "latest": {}, "header": [],
             "ended": False}
    if not path.is_file():
        failures.append(f"no clock report {path}")
        return found
    section = "header"
    for line in path.read_text().splitlines():
        if line.startswith("FAIL: "):
            failures.append(f"clock report: {line[6:]}")
        elif re.match(r"^Clock report: \d+ failures$", line):
            found["ended"] = True
        elif line.startswith("clock ") and "region" in line:
            section = "table"
        elif line == "Latest sink of each clock":
            section = "latest"
        elif line == "clk_core macro clock pins":
            section = "macro pins"
        elif line == "Gate enable setup slack":
            section = "gates"
        elif GATED.match(line):
            found["gated"] = [float(value) for value in GATED.match(line).groups()]
        elif section == "header" and line:
            found["header"].append(line)
        elif section == "table" and CLOCK_ROW.match(line):
            clock, region, flops, macros, *times = CLOCK_ROW.match(line).groups()
            found["rows"].append({"clock": clock, "region": region, "flops": int(flops), "macros": int(macros),
                                  "flop": (number(times[0]), number(times[1])),
                                  "macro": (number(times[2]), number(times[3])), "skew": float(times[4])})
        elif section == "latest" and LATEST_SINK.match(line):
            name, pin, arrival = LATEST_SINK.match(line).groups()
            found["latest"][name] = (pin, float(arrival))
        elif section == "macro pins" and MACRO_PIN.match(line):
            found["macro_pins"].append(MACRO_PIN.match(line).groups())
        elif section == "gates" and WORST_SLACK.match(line):
            slack, region = WORST_SLACK.match(line).groups()
            found["worst"] = (region, float(slack))
        elif section == "gates" and GATE_SLACK.match(line):
            region, slack = GATE_SLACK.match(line).groups()
            found["slacks"][region] = float(slack)
        elif line.strip():
            failures.append(f"clock report: unread line '{line}'")
    return found


def read_power_report(path, failures):
    """Windows, power of each window and the idle ratio of the idle power report."""
    found = {"windows": {}, "power": {}, "ratio": None, "header": [], "verdict": None}
    if not path.is_file():
        failures.append(f"no idle power report {path}")
        return found
    for line in path.read_text().splitlines():
        if WINDOW.match(line):
            name, start, start_ns, end, end_ns = WINDOW.match(line).groups()
            found["windows"][name] = (start, int(start_ns), end, int(end_ns))
        elif POWER.match(line):
            name, annotated, pins, share, cells, macros = POWER.match(line).groups()
            found["power"][name] = (int(annotated), int(pins), float(share), float(cells), float(macros))
        elif RATIO.match(line):
            found["ratio"] = float(RATIO.match(line).group(1))
        elif line.startswith("FAIL "):
            failures.append(f"idle power: {line[5:]}")
        elif line in ("IDLE POWER PASS", "IDLE POWER FAIL"):
            found["verdict"] = line
        elif re.match(r"^(database|parasitics|corner|activity) ", line):
            found["header"].append(line)
        elif line.strip():
            failures.append(f"idle power report: unread line '{line}'")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock", required=True, help="report of flow/clock_report.tcl")
    parser.add_argument("--power", required=True, help="idle_power.rpt of flow/idle_power.py")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    failures = []
    clock = read_clock_report(Path(options.clock), failures)
    power = read_power_report(Path(options.power), failures)
    lines = ["Alness-TRK clock regions and idle power of the final layout", ""]
    # The two tools name the same file by different paths when build/ is a link
    databases = {os.path.realpath(line.split(" ", 1)[1]) for line in clock["header"] + power["header"]
                 if line.startswith("database ")}
    if len(databases) > 1:
        failures.append("the clock and idle power reports read different databases")

    targets = []

    def missing(section):
        failures.append(f"section missing: {section}")

    # Insertion delay and skew by clock and region
    lines += ["Clock insertion delay and skew (ns)"] + [f"  {line}" for line in clock["header"]] + [""]
    lines.append(f"  {'clock':9} {'region':12} {'flops':>6} {'macros':>6} {'flop min':>9} {'flop max':>9} "
                 f"{'macro min':>9} {'macro max':>9} {'skew':>7}")
    for row in clock["rows"]:
        times = [f"{value:.3f}" if value is not None else "-" for value in (*row["flop"], *row["macro"])]
        lines.append(f"  {row['clock']:9} {row['region']:12} {row['flops']:6d} {row['macros']:6d} "
                     + " ".join(f"{time:>9}" for time in times) + f" {row['skew']:7.3f}")
        if row["clock"] == "clk_core" and row["region"] != "all":
            for kind in ("flop", "macro"):
                latest = row[kind][1]
                if latest is not None and latest > INSERTION_MAX_NS:
                    failures.append(f"clk_core insertion {latest:.3f} ns to a {kind} in {row['region']} "
                                    f"is over {INSERTION_MAX_NS} ns")
    totals = {row["clock"]: row for row in clock["rows"] if row["region"] == "all"}
    latest = [row[kind][1] for row in clock["rows"] for kind in ("flop", "macro")
              if row["clock"] == "clk_core" and row[kind][1] is not None]
    if latest:
        targets.append(("clk_core insertion delay, latest sink", f"{INSERTION_MAX_NS} ns", f"{max(latest):.3f} ns"))
    for name, limit in SKEW_MAX_NS.items():
        if name not in totals:
            missing(f"insertion delay and skew of {name}")
            continue
        targets.append((f"{name} skew", f"{limit} ns", f"{totals[name]['skew']:.3f} ns"))
        if totals[name]["skew"] > limit:
            failures.append(f"{name} skew {totals[name]['skew']:.3f} ns is over {limit} ns")
    for name in SKEW_MAX_NS:
        if name not in clock["latest"]:
            missing(f"latest sink of {name}")
            continue
        pin, arrival = clock["latest"][name]
        lines.append(f"  latest sink of {name}: {pin} at {arrival:.3f} ns")
    lines.append("")

    # Gating
    lines.append("Regional gates of clk_core")
    gated_regions = sorted({row["region"] for row in clock["rows"]
                            if row["clock"] == "clk_core" and row["region"] not in ("all", "ungated")})
    lanes = len([region for region in gated_regions if re.fullmatch(r"g_lane\[\d+\]", region)])
    if not gated_regions:
        missing("clk_core regions behind a gate")
    if clock["gated"] is None:
        missing("gated share of clk_core flops")
    else:
        gated, total, share = clock["gated"]
        lines.append(f"  flops behind a gate: {gated:.0f} of {total:.0f} ({share:.1f}%, at least {GATED_SHARE_MIN_PCT:.0f}%)")
        targets.append(("clk_core flops behind a gate", f"{GATED_SHARE_MIN_PCT:.0f}%", f"{share:.1f}%"))
        if share < GATED_SHARE_MIN_PCT:
            failures.append(f"{share:.1f}% of clk_core flops are behind a gate, below {GATED_SHARE_MIN_PCT:.0f}%")
    macros = totals["clk_core"]["macros"] if "clk_core" in totals else None
    if not clock["macro_pins"]:
        missing("clk_core macro clock pins")
    else:
        behind = [pin for pin, region in clock["macro_pins"] if region != "ungated"]
        lines.append(f"  macro clock pins behind a gate: {len(behind)} of {len(clock['macro_pins'])}")
        targets.append(("clk_core macro clock pins behind a gate", "all", f"{len(behind)} of {len(clock['macro_pins'])}"))
        for pin, region in clock["macro_pins"]:
            lines.append(f"    {pin:50} {region}")
            if region == "ungated":
                failures.append(f"macro clock pin {pin} is not behind a gate")
        if macros is not None and macros != len(clock["macro_pins"]):
            failures.append(f"the clock table counts {macros} clk_core macro clock pins and the list {len(clock['macro_pins'])}")
    if not clock["slacks"]:
        missing("gate enable setup slack")
    else:
        for region in gated_regions:
            if region not in clock["slacks"]:
                failures.append(f"the enable of {region} has no setup slack in the clock report")
        if clock["worst"] is None:
            missing("worst gate enable setup slack")
        else:
            region, slack = clock["worst"]
            lines.append(f"  worst gate enable setup slack: {slack:.3f} ns ({region}), of {len(clock['slacks'])} gates")
            targets.append(("worst gate enable setup slack", "0 ns", f"{slack:.3f} ns"))
            if slack < 0:
                failures.append(f"the enable of {region} misses setup by {-slack:.3f} ns")
    if not clock["ended"]:
        missing("end of the clock report")
    lines.append("")

    # Idle power
    lines += ["Idle power"] + [f"  {line}" for line in power["header"]]
    channels = CHANNELS_PER_LANE * lanes
    activity = {
        "full": f"every channel active ({channels} channels in {lanes} lanes)",
        "idle": "run set and no channel active, samples still captured",
    }
    for name in ("full", "idle"):
        if name not in power["windows"] or name not in power["power"]:
            missing(f"{name} window of the idle power report")
            continue
        start, start_ns, end, end_ns = power["windows"][name]
        annotated, pins, share, cells, macro_power = power["power"][name]
        lines.append(f"  {name} window, {start} {start_ns} ns to {end} {end_ns} ns "
                     f"({(end_ns - start_ns) / 1e3 / BLOCK_US:.1f} blocks): {activity[name]}")
        lines.append(f"    annotated {annotated} of {pins} pins ({share:.1f}%), standard cells {cells:.4f} mW, "
                     f"macros {macro_power:.4f} mW")
    if power["ratio"] is None:
        missing("idle power ratio")
    else:
        lines.append(f"  idle ratio of the standard cells: {power['ratio']:.2f}% (at most {IDLE_RATIO_MAX_PCT:.0f}%)")
        targets.append(("standard-cell idle power, share of full load", f"{IDLE_RATIO_MAX_PCT:.0f}%", f"{power['ratio']:.2f}%"))
        if power["ratio"] > IDLE_RATIO_MAX_PCT:
            failures.append(f"idle power is {power['ratio']:.2f}% of full load, over {IDLE_RATIO_MAX_PCT:.0f}%")
    if lanes:
        lines.append(f"  Full load is the workload's {channels} channels at LANES = {lanes}. The specification's "
                     f"{CHANNELS_PER_LANE * SPECIFICATION_LANES}-channel figure assumes LANES = {SPECIFICATION_LANES}.")
    if power["verdict"] is None:
        missing("verdict of the idle power report")
    lines.append("")

    lines += ["Targets", f"  {'target':46} {'limit':>8} {'measured':>10}"]
    lines += [f"  {name:46} {limit:>8} {measured:>10}" for name, limit, measured in targets]
    lines.append("")

    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append(f"REGION REPORT {'FAIL' if failures else 'PASS'}: {len(failures)} failures")
    Path(options.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
