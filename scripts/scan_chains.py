#!/usr/bin/env python3
# Scan shift through every chain

import argparse
import os
import re
import subprocess
import sys
import threading
import time
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from slvt_share import flatten, read_def, read_verilog  # noqa: E402

SRAM_MODELS = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x64.sv", "tb/fakeram_256x128.sv"]
HARNESS = "scripts/scan_chains_tb.sv"
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
CHAIN = re.compile(r"scan chains: chain (\d+) length (\d+) inverting (\d) errors (\d+) first (-?\d+)")
UNKNOWN = re.compile(r"scan chains: chain (\d+) length unknown")


def fail(message):
    print(f"scan chains: FAIL, {message}", flush=True)
    sys.exit(1)


# Copy the RVT cell models under the LVT and SLVT names, which share their function
def cell_models(platform, models_dir):
    source_dir = Path(platform) / "verilog" / "stdcell"
    sources = sorted(source_dir.glob("*.v"))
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True, help="most flops in one chain")
    parser.add_argument("--work", required=True, help="folder for the file list, settings and log")
    parser.add_argument("--models", required=True, help="folder outside the project for the run-time cell models")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--netlists", nargs="+", required=True)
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

    # Write the settings and the file list
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    settings = work / "scan_settings.sv"
    lines = [f"`define SCAN_DUT {args.top}", f"`define SCAN_CHAINS {args.chains}", f"`define SCAN_LIMIT {args.limit}"]
    if args.top == "dsc_top":
        lines.append("`define SCAN_AT_TOP")
    settings.write_text("\n".join(lines) + "\n")
    sources = [str(settings)] + cell_models(platform, Path(args.models)) + SRAM_MODELS + args.netlists + [HARNESS]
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
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(f"the simulator did not start: {error}")
        # Kill a run that goes past the time-out, even a silent one
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if "scan chains:" in line or "error" in line.lower():
                print(line.rstrip(), flush=True)
            found = CHAIN.search(line)
            if found:
                chain, length, inverting, errors, first = (int(value) for value in found.groups())
                chains[chain] = (length, inverting, errors, first)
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
        length, inverting, errors, first = result
        total += length
        if errors:
            misses.append(f"chain {chain} read back {errors} wrong bits, the first at bit {first}")
        if length > args.limit:
            misses.append(f"chain {chain} holds {length} flops")
    if not misses and total != scan_flops:
        misses.append(f"the chains hold {total} flops of the netlist's {scan_flops} scan flops")
    lengths = [result[0] for result in chains.values() if result]
    if lengths:
        print(f"scan chains: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {total} in all", flush=True)
    for miss in misses:
        print(f"scan chains: {miss}", flush=True)
    if misses:
        fail(f"{len(misses)} faults in {args.chains} chains against the specification's {args.limit} flops a chain")
    print(f"scan chains: PASS, {args.chains} chains shift a pattern and hold {total} flops, "
          f"none over the specification's {args.limit}, {time.monotonic() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
