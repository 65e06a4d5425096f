#!/usr/bin/env python3
"""Idle power ratio from the testbench's workload run, replayed on a gate-level netlist."""

import argparse
import fnmatch
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from pathlib import Path

FLOW = Path(__file__).resolve().parent
ROOT = FLOW.parent
SRAM_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
CELL_LIBERTY = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
REPLAY = "power_replay"


def fail(text):
    print(f"idle_power: {text}", file=sys.stderr)
    print("IDLE POWER FAIL")
    sys.exit(1)


def run(command, log, **options):
    start = time.monotonic()
    with open(log, "w") as out:
        done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, **options)
    print(f"{Path(log).parent.name}/{Path(log).name}: {time.monotonic() - start:.0f} s", flush=True)
    if done.returncode != 0:
        tail = "".join(open(log).readlines()[-15:])
        fail(f"{Path(command[0]).name} stopped with status {done.returncode}, see {log}\n{tail}")


def figures(log):
    found = {}
    for line in open(log):
        match = re.match(r"FIGURE (\w+) (-?\d+)\s*$", line)
        if match:
            found[match.group(1)] = int(match.group(2))
    return found


def passed(log):
    lines = [line.strip() for line in open(log) if line.strip()]
    bench = [line for line in lines if line.startswith("BENCH ")]
    return bench and bench[-1] == "BENCH PASS" and not any(line.startswith("BENCH FAIL") for line in bench)


def cached_build(folder, program, command):
    """Builds with Verilator into folder/obj. A build takes minutes, so it is kept while its
    command and the content of its files are unchanged."""
    command = [*command, "--Mdir", str(folder / "obj"), "-o", program]
    digest = hashlib.sha256(" ".join(command).encode())
    for word in command:
        path = Path(word[2:] if word.startswith("-I") else word)
        for file in sorted(path.glob("*.svh")) if path.is_dir() else [path] if path.is_file() else []:
            digest.update(file.read_bytes())
    binary = folder / "obj" / program
    stamp = folder / "inputs.sha256"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"{folder.name} build is up to date")
        return binary
    stamp.unlink(missing_ok=True)
    shutil.rmtree(folder / "obj", ignore_errors=True)
    folder.mkdir(parents=True, exist_ok=True)
    run(command, folder / "build.log")
    stamp.write_text(digest.hexdigest())
    return binary


def ports(netlist, top):
    """(direction, range, name) of each port of the netlist's top module, in header order."""
    text = netlist.read_text()
    header = re.search(rf"^module {top}\s*\((.*?)\);(.*?)^\s*(?:wire|supply|sg13g2_|RM_|assign|endmodule)",
                       text, re.S | re.M)
    if not header:
        fail(f"no module {top} in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    declared = {name: (direction, width or "")
                for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;",
                                                         header.group(2), re.M)}
    if set(names) != set(declared):
        fail(f"the ports of {top} in {netlist} are not all declared")
    return [(*declared[name], name) for name in names]


def concatenation(names):
    return "{" + ", ".join(names) + "}"


def recorder(signals, top):
    """Records every change of the block's inputs and outputs in the RTL run, bound into the top."""
    inputs = [name for direction, _, name in signals if direction == "input"]
    outputs = [name for direction, _, name in signals if direction == "output"]
    declarations = ",\n  ".join(f"input {width} {name}".replace("  ", " ") for _, width, name in signals)
    return f"""`timescale 1ps/1ps
module power_recorder (
  {declarations}
);
  integer inputs_file;
  integer outputs_file;
  string folder;

  initial begin
    if (!$value$plusargs("power_record=%s", folder)) $fatal(1, "power_recorder: no +power_record=FOLDER");
    inputs_file = $fopen({{folder, "/inputs.txt"}}, "w");
    outputs_file = $fopen({{folder, "/outputs.txt"}}, "w");
    if (inputs_file == 0 || outputs_file == 0) $fatal(1, "power_recorder: cannot write in %s", folder);
    fork
      forever begin
        $fwrite(inputs_file, "%0d %h\\n", $time, {concatenation(inputs)});
        @({concatenation(inputs)});
      end
      forever begin
        $fwrite(outputs_file, "%0d %h\\n", $time, {concatenation(outputs)});
        @({concatenation(outputs)});
      end
    join_none
  end

  final begin
    $fclose(inputs_file);
    $fclose(outputs_file);
  end
endmodule

bind {top} power_recorder recorder (.*);
"""


def replayer(signals, top):
    """Drives the netlist with the recorded inputs, in their recorded order, and records its outputs."""
    inputs = [name for direction, _, name in signals if direction == "input"]
    outputs = [name for direction, _, name in signals if direction == "output"]
    declarations = "\n".join(f"  {'logic' if direction == 'input' else 'wire'} {width} {name};".replace("  ;", ";")
                             for direction, width, name in signals)
    connections = ", ".join(f".{name}({name})" for _, _, name in signals)
    return f"""`timescale 1ps/1ps
module {REPLAY};
{declarations}

  {top} dut ({connections});

  integer inputs_file;
  integer outputs_file;
  string folder;
  longint now = 0;
  longint at;
  logic [$bits({concatenation(inputs)})-1:0] value;

  // Changes recorded at one time are applied in their order, with the other processes run
  // between them, so that a clock edge and the data that the testbench changed after it keep
  // their order.
  initial begin
    if (!$value$plusargs("power_record=%s", folder)) $fatal(1, "{REPLAY}: no +power_record=FOLDER");
    inputs_file = $fopen({{folder, "/inputs.txt"}}, "r");
    outputs_file = $fopen({{folder, "/replayed.txt"}}, "w");
    if (inputs_file == 0 || outputs_file == 0) $fatal(1, "{REPLAY}: cannot use the files in %s", folder);
    while ($fscanf(inputs_file, "%d %h\\n", at, value) == 2) begin
      if (at > now) #(at - now);
      else #0;
      now = at;
      {concatenation(inputs)} = value;
    end
    $fclose(outputs_file);
    $finish;
  end

  initial begin
    #0;
    forever begin
      $fwrite(outputs_file, "%0d %h\\n", $time, {concatenation(outputs)});
      @({concatenation(outputs)});
    end
  end
endmodule
"""


def keep_instance(saif, top):
    """Keeps only the replay's own tree: OpenSTA reads one top instance, and Verilator writes a
    further one for every package."""
    kept, depth, dropping, found = [], 0, False, False
    for line in saif.read_text().splitlines(keepends=True):
        opening = depth
        depth += line.count("(") - line.count(")")
        if opening == 1 and line.lstrip().startswith("(INSTANCE "):
            dropping = line.split()[1] != top
            found |= not dropping
        if not dropping:
            kept.append(line)
        elif depth == 1:
            dropping = False
    if not found or depth != 0:
        fail(f"{saif} holds no instance {top}, or is cut short")
    saif.write_text("".join(kept))


def changes(file, start, end, mask):
    """The output values between two times (ps), starting with the one that holds at the first,
    with the bits outside mask cleared and repeated values dropped."""
    values = [(start, 0)]
    for line in open(file):
        at, value = int(line.split()[0]), int(line.split()[1], 16) & mask
        if at < start:
            values[0] = (start, value)
        elif at <= end and values[-1][1] != value:
            values.append((at, value))
    return values


def width(declared):
    match = re.fullmatch(r"\[(\d+):(\d+)\]", declared)
    return abs(int(match.group(1)) - int(match.group(2))) + 1 if match else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", required=True, help="placed or final OpenROAD database")
    parser.add_argument("--spef", help="extracted parasitics of that database")
    parser.add_argument("--estimate", action="store_true", help="estimate parasitics from placement instead")
    parser.add_argument("--checkout", default=str(ROOT), help="checkout whose design.json gives the RTL and bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build", help="folder of the simulation builds, kept between runs (default: beside --out)")
    parser.add_argument("--windows", default="full=load_start_ns:load_end_ns,idle=idle_start_ns:idle_end_ns",
                        help="NAME=FIGURE:FIGURE for the full and idle windows")
    parser.add_argument("--max-ratio", type=float, default=0.15)
    parser.add_argument("--min-annotated", type=float, default=0.95, help="least share of pins that the activity annotates")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    # Inputs
    db = Path(options.db).resolve()
    sources = Path(options.checkout).resolve()
    out = Path(options.out).resolve()
    if not db.is_file():
        fail(f"no database {db}")
    if options.spef and options.estimate:
        fail("give either --spef or --estimate")
    if not options.spef and not options.estimate:
        fail("no parasitics: give --spef, or --estimate on a placed database")
    if options.spef and not Path(options.spef).is_file():
        fail(f"no parasitics file {options.spef}")
    for tool in ("openroad", "yosys", "verilator"):
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    design = json.loads((sources / "design.json").read_text())
    bench = design["bench"]
    top = design["top"]
    windows = {}
    for item in options.windows.split(","):
        match = re.fullmatch(r"(full|idle)=(\w+):(\w+)", item.strip())
        if not match:
            fail(f"unread window {item}")
        windows[match.group(1)] = (match.group(2), match.group(3))
    if set(windows) != {"full", "idle"}:
        fail("both a full and an idle window are needed")
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    build_dir = Path(options.build).resolve() if options.build else out.parent / "sim"
    build_dir.mkdir(parents=True, exist_ok=True)

    # Gate-level netlist of the database, and cell models from the Liberty functions
    netlist = build_dir / "netlist.v"
    (out / "netlist.tcl").write_text(f"read_db {db}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-threads", str(options.threads), "-exit", str(out / "netlist.tcl")], out / "netlist.log")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {build_dir / 'cells.v'}"],
        out / "cells.log")
    signals = ports(netlist, top)
    (build_dir / "power_recorder.sv").write_text(recorder(signals, top))
    (build_dir / f"{REPLAY}.sv").write_text(replayer(signals, top))

    # The testbench's workload run, on the RTL, records the block's inputs and outputs
    models = [SRAM_MODELS / f"{macro}.v" for macro in design["macros"]]
    models += [SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    for model in models:
        if not model.is_file():
            fail(f"no SRAM model {model}")
    common = ["-j", str(options.threads), "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
              "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
              "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
              str(FLOW / "power_cells.v"), *map(str, models)]
    rtl = cached_build(build_dir / "rtl", "bench",
                       ["verilator", "--binary", *common, "--top-module", bench["top"],
                        *[f"-I{sources / folder}" for folder in bench.get("inc", [])],
                        *[str(sources / name) for name in design["files"] + bench["files"]],
                        str(build_dir / "power_recorder.sv")])
    record = out / "record"
    record.mkdir()
    period = design["clocks"][0]["period_ns"]
    run([str(rtl), "+test=workload", f"+period_ns={period}", f"+power_record={record}"],
        out / "rtl.log", cwd=sources)
    if not passed(out / "rtl.log"):
        fail(f"the workload run fails on the RTL, see {out / 'rtl.log'}")
    bounds = figures(out / "rtl.log")
    spans = []
    for name, (start, end) in windows.items():
        for figure in (start, end):
            if figure not in bounds:
                fail(f"the workload run prints no FIGURE {figure}")
        if bounds[end] <= bounds[start]:
            fail(f"window {name} is empty ({start} {bounds[start]} to {end} {bounds[end]})")
        spans.append(f"{name}:{bounds[start]}:{bounds[end]}")
        print(f"window {name}: {start} {bounds[start]} ns to {end} {bounds[end]} ns")

    # The recorded inputs drive the netlist, which writes the activity of each window. The traced
    # run takes about an hour, so its files are kept for the same netlist, inputs and windows.
    replay = cached_build(build_dir / "netlist", "power_sim",
                          ["verilator", "--cc", "--exe", "--build", *common, "--top-module", REPLAY,
                           "--trace-saif", "--trace-underscore", "--output-split", "20000",
                           "--output-split-cfuncs", "1000", "--prefix", "Vpower", str(build_dir / "cells.v"),
                           str(netlist), str(build_dir / f"{REPLAY}.sv"), str(FLOW / "power_sim.cpp")])
    spans = sorted({(bounds[start], bounds[end]) for start, end in windows.values()})
    if any(later[0] < earlier[1] for earlier, later in zip(spans, spans[1:])):
        fail("the windows overlap")
    digest = hashlib.sha256((build_dir / "netlist" / "inputs.sha256").read_bytes() + repr(spans).encode())
    digest.update((record / "inputs.txt").read_bytes())
    replayed = build_dir / "replays" / digest.hexdigest()[:16]
    if (replayed / "done").is_file():
        print(f"replay {replayed} is up to date")
    else:
        shutil.rmtree(replayed, ignore_errors=True)
        replayed.mkdir(parents=True)
        shutil.copy(record / "inputs.txt", replayed)
        run([str(replay), f"+power_record={replayed}", f"+saif_dir={replayed}",
             "+saif_windows=" + ",".join(f"w{start}_{end}:{start}:{end}" for start, end in spans)],
            out / "replay.log")
        (replayed / "inputs.txt").unlink()
        (replayed / "done").write_text("")

    # The netlist must give the RTL's outputs over the windows, or the replay is not the workload.
    # Ports that only the layout drives (scan outputs, which the RTL ties) are left out.
    config = sources / "signoff" / f"{top}.toml"
    inserted = [pattern for entry in tomllib.loads(config.read_text()).get("inserted", []) for pattern in entry["ports"]] \
        if config.is_file() else []
    mask = 0
    for _, declared, name in [signal for signal in signals if signal[0] == "output"]:
        mask = (mask << width(declared)) | (0 if any(fnmatch.fnmatch(name, pattern) for pattern in inserted)
                                             else (1 << width(declared)) - 1)
    first, last = 1000 * spans[0][0], 1000 * spans[-1][1]
    recorded = changes(record / "outputs.txt", first, last, mask)
    netlist_outputs = changes(replayed / "replayed.txt", first, last, mask)
    if recorded != netlist_outputs:
        where = next((index for index, pair in enumerate(zip(recorded, netlist_outputs)) if pair[0] != pair[1]),
                     min(len(recorded), len(netlist_outputs)))
        fail(f"the netlist's outputs differ from the RTL's from change {where} on "
             f"(RTL: {recorded[where:where + 1]}, netlist: {netlist_outputs[where:where + 1]})")
    print(f"outputs: {len(recorded)} changes from {first // 1000} to {last // 1000} ns, equal on the RTL and the netlist "
          f"(left out: {', '.join(inserted) or 'none'})")
    (out / "saif").mkdir()
    for name, (start, end) in windows.items():
        saif = out / "saif" / f"{name}.saif"
        shutil.copy(replayed / f"w{bounds[start]}_{bounds[end]}.saif", saif)
        keep_instance(saif, REPLAY)

    # Power at each window
    environment = dict(os.environ, POWER_DB=str(db), POWER_SPEF=str(Path(options.spef).resolve()) if options.spef else "",
                       POWER_SAIF_DIR=str(out / "saif"), POWER_SCOPE=f"{REPLAY}/dut",
                       POWER_REPORT=str(out / "idle_power.rpt"), POWER_MAX_RATIO=str(options.max_ratio),
                       POWER_WINDOWS=",".join(f"{name}:{start}:{bounds[start]}:{end}:{bounds[end]}"
                                              for name, (start, end) in windows.items()),
                       POWER_MIN_ANNOTATED=str(options.min_annotated))
    done = subprocess.run(["openroad", "-no_init", "-threads", str(options.threads), "-exit", str(FLOW / "idle_power.tcl")],
                          cwd=ROOT, env=environment, stdout=open(out / "power.log", "w"), stderr=subprocess.STDOUT)
    report = out / "idle_power.rpt"
    if report.is_file():
        print(report.read_text(), end="")
    if done.returncode != 0 or not report.is_file() or not report.read_text().rstrip().endswith("IDLE POWER PASS"):
        fail(f"see {report} and {out / 'power.log'}")


if __name__ == "__main__":
    main()
