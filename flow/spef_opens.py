#!/usr/bin/env python3
"""Nets whose extracted parasitics fall apart: an open route.

Reads a SPEF and, for every net with two or more connections, joins the nodes that its *RES
section links. A net whose connections are not all joined is open in the layout that was
extracted. In r16's ECO the detailed router left clock_branch_1_out, a clock branch of four
loads, in four pieces while it reported no violation.

Prints one line per open net ("OPEN name pieces N") and a last line "SPEF OPENS n of m nets";
the exit status is 1 when a net is open and 2 when the file cannot be read as SPEF.
"""

import argparse
import sys


def fail(text):
    print(f"spef_opens: {text}", file=sys.stderr)
    print("SPEF OPENS unknown")
    sys.exit(2)


def find(parent, node):
    root = node
    while parent.setdefault(root, root) != root:
        root = parent[root]
    while parent[node] != root:
        parent[node], node = root, parent[node]
    return root


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    options = parser.parse_args()

    names = {}
    opens = []
    nets = 0
    net = None
    section = None
    pins = []
    parent = {}
    header_seen = False
    in_name_map = False

    def close_net():
        nonlocal nets
        nets += 1
        if len(pins) < 2:
            return
        pieces = {find(parent, pin) for pin in pins}
        if len(pieces) > 1:
            opens.append((names.get(net, net), len(pieces)))

    try:
        handle = open(options.spef)
    except OSError as error:
        fail(f"cannot open {options.spef}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*SPEF":
                header_seen = True
                continue
            if head == "*NAME_MAP":
                in_name_map = True
                continue
            if in_name_map:
                if head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                    names[head] = words[1]
                    continue
                in_name_map = False
            if head == "*D_NET":
                if net is not None:
                    fail(f"line {number}: *D_NET inside {net}")
                if len(words) < 2:
                    fail(f"line {number}: *D_NET without a name")
                net, section, pins, parent = words[1], None, [], {}
                continue
            if net is None:
                continue
            if head in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = head
                continue
            if head == "*END":
                close_net()
                net = None
                continue
            if section == "*CONN" and head in ("*I", "*P"):
                if len(words) < 2:
                    fail(f"line {number}: connection without a name")
                pins.append(words[1])
                find(parent, words[1])
            elif section == "*RES":
                if len(words) < 4:
                    fail(f"line {number}: resistor without two nodes and a value")
                parent[find(parent, words[1])] = find(parent, words[2])
    if not header_seen:
        fail(f"{options.spef} has no *SPEF header")
    if net is not None:
        fail(f"{options.spef} ends inside net {net}")
    if nets == 0:
        fail(f"{options.spef} has no net")
    for name, pieces in opens:
        print(f"OPEN {name} pieces {pieces}")
    print(f"SPEF OPENS {len(opens)} of {nets} nets")
    sys.exit(1 if opens else 0)


if __name__ == "__main__":
    main()
