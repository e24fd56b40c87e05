#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import re
import signal
import subprocess
import sys
import threading
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from annotation import judge_annotation, judge_checks, prepare, sram_clock_to_output  # noqa: E402
from slvt_share import flatten, read_def, read_verilog  # noqa: E402

SRAM_MODELS = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x64.sv", "tb/fakeram_256x128.sv"]
HARNESS = "scripts/scan_chains_tb.sv"
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
CHAIN = re.compile(r"scan chains: chain (\d+) length (\d+) inverting (\d) errors (\d+) first (-?\d+)(?: unknown (\d+))?")
PHYSICAL = re.compile(r"^module\s+((TAPCELL|FILLER|DECAP)\w*)_ASAP7_75t_R\s*;", re.M)
SRAM_MASTERS = ["fakeram_256x64", "fakeram_256x128"]
UNKNOWN = re.compile(r"scan chains: chain (\d+) length unknown")


def fail(message):
    print(f"scan chains: FAIL, {message}", flush=True)
    sys.exit(1)


# Copy the RVT cell models under the LVT and SLVT names, which share their function
# A timed run leaves out the platform's plain flop models (dff.v), which replace the kit's DFFHQN models
# without their timing and would leave those flops without delays or checks.
def cell_models(platform, models_dir, timed=False):
    source_dir = Path(platform) / "verilog" / "stdcell"
    sources = sorted(path for path in source_dir.glob("*.v") if not (timed and path.name == "dff.v"))
    if not sources:
        fail(f"no cell models in {source_dir}")
    models_dir.mkdir(parents=True, exist_ok=True)
    files = [str(path) for path in sources]
    for flavour in ("L", "SL"):
        for path in sources:
            text = path.read_text()
            if "_ASAP7_75t_R" not in text or path.name == "empty.v":
                continue
            copy = models_dir / f"{path.stem}_{flavour}.v"
            copy.write_text(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            files.append(str(copy))
    return files


# Write empty models of the LVT and SLVT tap and fill cells, which the kit gives only as RVT
def physical_models(platform, models_dir):
    source = Path(platform) / "verilog" / "stdcell" / "empty.v"
    if not source.is_file():
        raise ValueError(f"no {source}")
    names = [found.group(1) for found in PHYSICAL.finditer(source.read_text())]
    if not names:
        raise ValueError(f"no tap or fill cell in {source}")
    models_dir.mkdir(parents=True, exist_ok=True)
    copy = models_dir / "physical_cells.v"
    copy.write_text("".join(f"module {name}_ASAP7_75t_{flavour};\nendmodule\n"
                            for flavour in ("L", "SL") for name in names))
    return [str(copy)]


# Settings and scope list of an annotated run, with the SRAMs' clock-to-output delays
def annotated_settings(args, platform, top, scope, work):
    if not args.checks:
        raise ValueError("a timed run needs --checks")
    level_sdfs = dict(entry.split("=", 1) for entry in args.sdf)
    if top not in level_sdfs:
        raise ValueError(f"no SDF of {top} among {' '.join(args.sdf)}")
    delays = sram_clock_to_output(platform, SRAM_MASTERS, args.sram_derate, args.triplet == "max")
    expected, notes = prepare(level_sdfs, top, scope, args.netlists, work, args.triplet)
    lines = [f"`define SRAM_CLOCK_TO_OUTPUT_{master.split('_')[1].upper()} {delay:.1f}ps"
             for master, delay in delays.items()]
    shown = ", ".join(f"{master} {delay:.1f} ps" for master, delay in delays.items())
    return lines, expected, notes + [f"SRAM clock to output {shown} ({args.triplet} delays, derate {args.sram_derate})"]


# Start a run in a process group of its own, so that a time-out ends the simulator behind any wrapper
def launch(command):
    try:
        return subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                start_new_session=True)
    except OSError as error:
        fail(f"the simulator did not start: {error}")


def halt(process):
    try:
        os.killpg(process.pid, signal.SIGKILL)
    except ProcessLookupError:
        pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True, help="most flops in one chain")
    parser.add_argument("--work", required=True, help="folder for the file list, settings and log")
    parser.add_argument("--models", required=True, help="folder outside the project for the run-time cell models")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--sdf", nargs="*", default=[], metavar="LEVEL=FILE", help="delays of each level, for a timed run")
    parser.add_argument("--triplet", choices=["min", "max"], default="max", help="delays that a timed run takes")
    parser.add_argument("--sram-derate", type=float, default=1.0, help="derate of the SRAMs' clock-to-output delay")
    parser.add_argument("--checks", help="table of the timing-check violations of a timed run")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        fail("no simulator command")
    platform = os.environ.get("FLOW_HOME", "") + "/platforms/asap7"

    # Count the scan flops of the netlists
    modules = {}
    for name in args.netlists:
        path = Path(name)
        if not path.is_file():
            fail(f"{name} is missing")
        if path.suffix == ".def":
            read_def(path, modules)
        else:
            read_verilog(path, modules)
    if args.top not in modules:
        fail(f"no module {args.top} in the netlists")
    cells = Counter()
    flatten(args.top, modules, cells, [])
    scan_flops = sum(count for master, count in cells.items() if SCAN_FLOP.match(master))
    print(f"scan chains: {args.top} holds {scan_flops} scan flops", flush=True)

    # Write the settings and the file list, with the delays of a timed run
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    timed = bool(args.sdf)
    settings = work / "scan_settings.sv"
    lines = [f"`define SCAN_DUT {args.top}", f"`define SCAN_CHAINS {args.chains}", f"`define SCAN_LIMIT {args.limit}"]
    if args.top == "dsc_top":
        lines.append("`define SCAN_AT_TOP")
    expected = {}
    if timed:
        try:
            sram_lines, expected, notes = annotated_settings(args, platform, args.top, "scan_chains_tb.dut", work)
        except (OSError, ValueError) as error:
            fail(str(error))
        lines += sram_lines
        for note in notes:
            print(f"scan chains: {note}", flush=True)
    else:
        print("scan chains: zero-delay run with the cells' timing left out", flush=True)
    settings.write_text("\n".join(lines) + "\n")
    models_dir = Path(args.models)
    try:
        models = cell_models(platform, models_dir, timed) + (physical_models(platform, models_dir) if timed else [])
    except ValueError as error:
        fail(str(error))
    sources = [str(settings)] + models + SRAM_MODELS + args.netlists + [HARNESS]
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    file_list = work / "scan_files.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))
    print(f"scan chains: {len(sources)} sources in {file_list}", flush=True)

    # Run the shift
    log_path = work / "scan_chains.log"
    print(f"scan chains: running {' '.join(command)}", flush=True)
    start = time.monotonic()
    chains = {}
    done = False
    reports = []
    with open(log_path, "w") as log:
        process = launch(command)
        # Kill a run that goes past the time-out, even a silent one
        timer = threading.Timer(args.timeout, halt, [process])
        timer.start()
        for line in process.stdout:
            log.write(line)
            if "scan chains:" in line or "error" in line.lower() or line.startswith(("annotation:", "timing checks:")):
                print(line.rstrip(), flush=True)
            if line.startswith(("annotation:", "timing checks:")):
                reports.append(line.rstrip())
            found = CHAIN.search(line)
            if found:
                chain, length, inverting, errors, first = (int(value) for value in found.groups()[:5])
                unknown = int(found.group(6)) if found.group(6) is not None else 0
                chains[chain] = (length, inverting, errors, first, unknown)
            lost = UNKNOWN.search(line)
            if lost:
                chains[int(lost.group(1))] = None
            if "scan chains: done" in line:
                done = True
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    if timed_out:
        fail(f"time-out after {args.timeout} s, log in {log_path}")
    if status != 0 or not done:
        fail(f"the simulation ended with status {status} before its end, log in {log_path}")

    # Judge each chain, and the chains against the scan flops
    misses = []
    if sorted(chains) != list(range(args.chains)):
        fail(f"{len(chains)} chains reported of {args.chains}, log in {log_path}")
    total = 0
    for chain, result in sorted(chains.items()):
        if result is None:
            misses.append(f"chain {chain} broken or longer than twice the limit")
            continue
        length, inverting, errors, first, unknown = result
        total += length
        if errors:
            misses.append(f"chain {chain} read back {errors} wrong bits, the first at bit {first}")
        if unknown:
            misses.append(f"chain {chain} output unknown on {unknown} pattern bits")
        if length > args.limit:
            misses.append(f"chain {chain} holds {length} flops")
    if not misses and total != scan_flops:
        misses.append(f"the chains hold {total} flops of the netlist's {scan_flops} scan flops")
    lengths = [result[0] for result in chains.values() if result]
    if lengths:
        print(f"scan chains: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {total} in all", flush=True)

    # Judge the annotation and the cells' timing checks of a timed run
    if timed:
        misses += judge_annotation(reports, expected)
        check_misses, details = judge_checks(reports, args.checks)
        misses += check_misses
        if not check_misses:
            print("scan chains: no timing-check violation", flush=True)
        for detail in details:
            print(f"scan chains: {detail}", flush=True)
    for miss in misses:
        print(f"scan chains: {miss}", flush=True)
    if misses:
        fail(f"{len(misses)} faults in {args.chains} chains against the specification's {args.limit} flops a chain"
             + (", the annotation or the timing checks" if timed else ""))
    kind = f" with {args.triplet} delays and no timing-check violation" if timed else ""
    print(f"scan chains: PASS, {args.chains} chains shift a pattern{kind} and hold {total} flops, "
          f"none over the specification's {args.limit}, {time.monotonic() - start:.0f} s", flush=True)

if __name__ == "__main__":
    main()
