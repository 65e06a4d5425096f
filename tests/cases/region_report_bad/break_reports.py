#!/usr/bin/env python3
"""Copies a clock report and an idle power report, with lane 0's latest flop arrival raised to
2.950 ns and the gate enable section cut out of the clock report."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    for report in (options.clock, options.power):
        if not Path(report).is_file():
            sys.exit(f"break_reports: no report {report}, run make region-report first")
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)

    lines = Path(options.clock).read_text().splitlines()
    raised = 0
    kept = []
    cutting = False
    for line in lines:
        fields = line.split()
        if fields[:2] == ["clk_core", "g_lane[0]"] and len(fields) == 9:
            fields[5] = "2.950"
            line = "{:9} {:12} {:>6} {:>6} {:>9} {:>9} {:>9} {:>9} {:>7}".format(*fields)
            raised += 1
        if line == "Gate enable setup slack":
            cutting = True
        elif cutting and not line.startswith("  "):
            cutting = False
        if not cutting:
            kept.append(line)
    if raised != 1 or len(kept) == len(lines):
        sys.exit("break_reports: the clock report has no row of g_lane[0] or no gate enable section")
    (out / "clock_report.txt").write_text("\n".join(kept) + "\n")
    shutil.copy(options.power, out / "idle_power.rpt")
    print(f"broken copies in {out}")


if __name__ == "__main__":
    main()
