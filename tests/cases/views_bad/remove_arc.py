#!/usr/bin/env python3
"""Copies the hand-off views and removes one timing arc from one Liberty view of the copy."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def block_end(text, start):
    """Index just past the brace that closes the block opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"remove_arc: unbalanced braces after offset {start}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--library", required=True, help="Liberty view to edit, such as alness_trk_fast.lib")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True, help="such as hold_rising")
    options = parser.parse_args()

    views = Path(options.views)
    out = Path(options.out)
    if not (views / options.library).is_file():
        sys.exit(f"remove_arc: no view {views / options.library}")
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # Large views are linked, not copied
    for view in sorted(views.iterdir()):
        if view.is_file() and view.name != options.library and not view.name.startswith("check"):
            (out / view.name).symlink_to(view.resolve())

    text = (views / options.library).read_text()
    pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(options.pin)}"?\s*\)\s*{{', text)
    if not pin:
        sys.exit(f"remove_arc: no pin {options.pin} in {options.library}")
    pin_end = block_end(text, pin.start())
    arcs = []
    for timing in re.finditer(r"\btiming\s*\(\s*\)\s*{", text[pin.start():pin_end]):
        start = pin.start() + timing.start()
        end = block_end(text, start)
        if re.search(rf"\btiming_type\s*:\s*\"?{re.escape(options.timing_type)}\"?\s*;", text[start:end]):
            arcs.append((start, end))
    if len(arcs) != 1:
        sys.exit(f"remove_arc: {len(arcs)} {options.timing_type} arcs at {options.pin} in {options.library}, expected 1")
    start, end = arcs[0]
    (out / options.library).write_text(text[:start] + text[end:])
    print(f"removed the {options.timing_type} arc of {options.pin} from {out / options.library}")


if __name__ == "__main__":
    main()
