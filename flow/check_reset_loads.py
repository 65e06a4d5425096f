#!/usr/bin/env python3
"""Structural check of flops without reset that another clock domain reads.

Rule: a flop without reset whose output is synchronized into another domain (an exported
pointer) must take its data input only from logic that no asynchronous reset reaches, so the
edge at which a reset is asserted can at most stop its load. A flop without reset that another
domain reads through logic (a queue word) must be published only by pointers loaded from the
registered word count, through Gray encoding alone, so a word caught half-written at that
edge is never counted in the same edge.
"""

import argparse
import json
import os
import subprocess
import sys
import tempfile
from collections import defaultdict


FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce",
         "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
ASYNC = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"}
ASYNC_PINS = ("ARST", "AD", "ALOAD", "SET", "CLR")
GRAY_CELLS = {"$xor", "$xnor", "$not", "$pos", "$buf"}
CLOCK_GATES = {"sg13g2_slgcp_1": "CLK", "sg13g2_lgcp_1": "CLK"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("design", help="design.json")
    parser.add_argument("--root", help="folder that the design's paths are relative to")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file read as cell boxes (default: the kit's slow corner)")
    return parser.parse_args()


def default_liberty(macros):
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    files = [f"{flow_home}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
    for macro in macros:
        files.append(f"{pdk_root}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib")
    return files


def read_netlist(design, root, liberty):
    sources = [os.path.join(root, name) for name in design["files"]]
    includes = [os.path.join(root, name) for name in design.get("inc", [])]
    for path in sources + liberty:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    with tempfile.TemporaryDirectory() as work:
        netlist = os.path.join(work, "netlist.json")
        script = os.path.join(work, "read.ys")
        with open(script, "w") as handle:
            for path in liberty:
                handle.write(f"read_liberty -lib {path}\n")
            include_options = " ".join(f"-I {path}" for path in includes)
            handle.write(f"read_slang --top {design['top']} {include_options} {' '.join(sources)}\n")
            handle.write(f"hierarchy -top {design['top']}\n")
            handle.write("proc\nchformal -remove\nflatten\nmemory\nopt\n")
            handle.write(f"write_json {netlist}\n")
        try:
            run = subprocess.run(["yosys", "-s", script], capture_output=True, text=True,
                                 timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"yosys did not run: {error}")
        if run.returncode != 0 or not os.path.isfile(netlist):
            print("\n".join((run.stdout + run.stderr).splitlines()[-15:]))
            fail(f"yosys exited with {run.returncode}")
        try:
            with open(netlist) as handle:
                return json.load(handle)["modules"][design["top"]]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the netlist that yosys wrote: {error}")


def main():
    arguments = parse_arguments()
    design_path = os.path.abspath(arguments.design)
    root = os.path.abspath(arguments.root) if arguments.root else os.path.dirname(design_path)
    try:
        with open(design_path) as handle:
            design = json.load(handle)
        top = design["top"]
        clock_ports = [clock["port"] for clock in design["clocks"]]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {design_path}: {error}")
    liberty = arguments.liberty or default_liberty(design.get("macros", []))
    module = read_netlist(design, root, liberty)

    # Net names and drivers
    # A flop is named after the net in the instance that holds its process
    candidates = defaultdict(list)
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{index + net.get('offset', 0)}]"
                candidates[bit].append((name.startswith("$"), label.count("."), label))
    names = {bit: min(options)[2] for bit, options in candidates.items()}
    scopes = defaultdict(set)
    for name, cell in module["cells"].items():
        source = cell.get("attributes", {}).get("src", "").split(":")[0]
        if name.startswith("$driver$") and "." in name:
            scopes[source].add(name[len("$driver$"):].rsplit(".", 1)[0])
    port_of = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if isinstance(bit, int) and port["direction"] == "input":
                port_of[bit] = name
    driver = {}
    readers = defaultdict(list)
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(pin) == "output":
                    driver[bit] = (cell_name, pin)
                else:
                    readers[bit].append((cell_name, pin))

    cells = module["cells"]
    flops = {name: cell for name, cell in cells.items() if cell["type"] in FLOPS}
    if not flops:
        fail(f"no flop found in {top}")

    def inputs(cell):
        directions = cell.get("port_directions", {})
        return [bit for pin, bits in cell["connections"].items() if directions.get(pin) != "output"
                for bit in bits if isinstance(bit, int)]

    # Clock domain of every flop, traced to a clock port through clock gates and buffers
    domain_memo = {}

    def domain_of_bit(bit, depth=0):
        if bit in domain_memo:
            return domain_memo[bit]
        result = None
        if bit in port_of:
            result = port_of[bit] if port_of[bit] in clock_ports else None
        elif bit in driver and depth < 64:
            cell = cells[driver[bit][0]]
            if cell["type"] in CLOCK_GATES:
                clock_bits = cell["connections"][CLOCK_GATES[cell["type"]]]
                result = domain_of_bit(clock_bits[0], depth + 1)
            elif cell["type"] not in FLOPS and cell["type"].startswith("$"):
                found = {domain_of_bit(b, depth + 1) for b in inputs(cell)} - {None}
                result = found.pop() if len(found) == 1 else None
        domain_memo[bit] = result
        return result

    domain = {}
    for name, cell in flops.items():
        domain[name] = domain_of_bit(cell["connections"]["CLK"][0])
        if domain[name] is None:
            fail(f"cannot trace the clock of flop {name} to one of {clock_ports}")

    # Sources that the asserting reset changes: reset pins and the outputs of flops with an
    # asynchronous reset
    changed_by_reset = set()
    for name, cell in flops.items():
        if cell["type"] in ASYNC:
            changed_by_reset.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
            for pin in ASYNC_PINS:
                changed_by_reset.update(b for b in cell["connections"].get(pin, []) if isinstance(b, int))
    reset_ports = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets", [])]
    changed_by_reset.update(b for b, port in port_of.items() if port in reset_ports)

    q_owner = {}
    for name, cell in flops.items():
        source = cell.get("attributes", {}).get("src", "").split(":")[0]
        for index, bit in enumerate(cell["connections"]["Q"]):
            if isinstance(bit, int):
                q_owner[bit] = (name, index)
                own = [option for option in candidates[bit]
                       if not option[0] and option[2].rsplit(".", 1)[0] in scopes[source]]
                if own:
                    names[bit] = min(own)[2]

    def cone(bits):
        """Leaves (flop outputs, ports, box outputs) and cells behind the given bits."""
        leaves, seen_cells, stack, seen = set(), set(), list(bits), set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in changed_by_reset:
                leaves.add(bit)
            if bit in q_owner or bit in port_of or bit not in driver:
                leaves.add(bit)
                continue
            cell_name = driver[bit][0]
            cell = cells[cell_name]
            if not cell["type"].startswith("$"):
                leaves.add(bit)
                continue
            seen_cells.add(cell_name)
            stack.extend(inputs(cell))
        return leaves, seen_cells

    # Flop bits without reset that another domain reads, directly (synchronized) or through logic
    flop_readers = defaultdict(set)
    logic_outputs = defaultdict(list)
    for bit, pins in readers.items():
        for cell_name, pin in pins:
            cell = cells[cell_name]
            if cell["type"] in FLOPS:
                if pin != "CLK":
                    flop_readers[bit].add(domain[cell_name])
            elif cell["type"].startswith("$"):
                directions = cell.get("port_directions", {})
                logic_outputs[bit].extend(b for out_pin, out_bits in cell["connections"].items()
                                          if directions.get(out_pin) == "output"
                                          for b in out_bits if isinstance(b, int))
    reach_memo = {}

    def reach(bit):
        """Domains of the flops that a net bit reaches through one or more logic cells."""
        stack = [(bit, False)]
        open_bits = set()
        while stack:
            current, expanded = stack.pop()
            if current in reach_memo:
                continue
            if not expanded:
                open_bits.add(current)
                stack.append((current, True))
                stack.extend((b, False) for b in logic_outputs[current]
                             if b not in reach_memo and b not in open_bits)
                continue
            if any(b not in reach_memo for b in logic_outputs[current]):
                fail(f"combinational loop through {names.get(current, current)}")
            found = set()
            for b in logic_outputs[current]:
                found |= flop_readers[b] | reach_memo[b]
            reach_memo[current] = found
        return reach_memo[bit]

    def fanout_domains(bit):
        return set(flop_readers[bit]), set(reach(bit))

    judged = []
    for name, cell in flops.items():
        if cell["type"] in ASYNC:
            continue
        for index, bit in enumerate(cell["connections"]["Q"]):
            if not isinstance(bit, int):
                continue
            direct, through = fanout_domains(bit)
            direct.discard(domain[name])
            through.discard(domain[name])
            if direct or through:
                judged.append((name, index, bit, "pointer" if direct and not through else "word",
                               sorted(direct | through)))
    if not judged:
        fail("no flop without reset is read by another clock domain")

    judged_bits = {entry[2] for entry in judged}

    def pin_bit(cell, pin, index):
        bits = cell["connections"].get(pin)
        if not bits:
            return []
        return [bits[index] if len(bits) > 1 else bits[0]]

    def describe(bits, limit=4):
        labels = sorted({names.get(b, str(b)) for b in bits})
        more = f" and {len(labels) - limit} more" if len(labels) > limit else ""
        return ", ".join(labels[:limit]) + more

    # Pointers: the data input may not be reached by a reset
    pointer_bits = {}
    failures = 0
    lines = []
    for name, index, bit, kind, readers_domains in judged:
        cell = flops[name]
        label = names.get(bit, name)
        if kind != "pointer":
            continue
        leaves, cone_cells = cone(pin_bit(cell, "D", index))
        pointer_bits[bit] = (name, index, leaves, cone_cells)
        reached = leaves & changed_by_reset
        read_by = "/".join(readers_domains)
        if reached:
            failures += 1
            lines.append(f"FAIL pointer {label} ({domain[name]} to {read_by}): data input reached by "
                         f"the reset through {describe(reached)}")
        else:
            lines.append(f"ok   pointer {label} ({domain[name]} to {read_by}): data input from "
                         f"{describe(leaves) or 'constants'}")

    # Words: every pointer loaded from the count that addresses the word must be its Gray code
    for name, index, bit, kind, readers_domains in judged:
        if kind != "word":
            continue
        cell = flops[name]
        label = names.get(bit, name)
        load_leaves, _ = cone(pin_bit(cell, "D", index) + pin_bit(cell, "EN", index))
        count = {b for b in load_leaves
                 if b in q_owner and flops[q_owner[b][0]]["type"] not in ASYNC
                 and domain[q_owner[b][0]] == domain[name] and b not in judged_bits}
        publishers = {b: p for b, p in pointer_bits.items()
                      if domain[p[0]] == domain[name] and p[2] & count}
        read_by = "/".join(readers_domains)
        if not count or not publishers:
            failures += 1
            lines.append(f"FAIL word {label} ({domain[name]} to {read_by}): no exported pointer "
                         f"is loaded from its write address")
            continue
        address = count & set().union(*(p[2] for p in publishers.values()))
        early = []
        for pointer_bit, (pointer_name, _, leaves, cone_cells) in publishers.items():
            encodes = all(cells[c]["type"] in GRAY_CELLS for c in cone_cells)
            registered = all(b in q_owner and flops[q_owner[b][0]]["type"] not in ASYNC
                             and domain[q_owner[b][0]] == domain[name] for b in leaves)
            if not (encodes and registered):
                early.append(pointer_bit)
        if early:
            failures += 1
            lines.append(f"FAIL word {label} ({domain[name]} to {read_by}): published in its own "
                         f"write edge by {describe(early)}, whose data input is not the Gray code "
                         f"of the registered count {describe(address)}")
        else:
            lines.append(f"ok   word {label} ({domain[name]} to {read_by}): published a cycle "
                         f"after its write by {describe(publishers)}, the Gray code of "
                         f"{describe(address)}")

    for line in lines:
        print(line)
    pointers = sum(1 for entry in judged if entry[3] == "pointer")
    words = len(judged) - pointers
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} reset loads: {len(judged)} flops without reset read by another domain "
          f"({pointers} pointer bits, {words} word bits), {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL check_reset_loads crashed: {error!r}")
        sys.exit(1)
