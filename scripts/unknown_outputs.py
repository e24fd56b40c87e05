#!/usr/bin/env python3
# Known outputs after reset

import argparse
import glob
import json
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

SRAM_MODELS = ["tb/sram_fault_pkg.sv", "tb/fakeram_256x64.sv", "tb/fakeram_256x128.sv"]
HARNESS = "scripts/unknown_outputs_tb.sv"
PREFIX = "unknown outputs: "
SUMMARY = re.compile(r"unknown outputs: (\d+) of (\d+) outputs unknown after reset")


def fail(message):
    print(f"unknown outputs: FAIL, {message}", flush=True)
    sys.exit(1)


def design_sources(design_file):
    design = json.loads(Path(design_file).read_text())
    sources = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(pattern))
        if not matches:
            fail(f"{pattern} in {design_file} matches no file")
        sources.extend(matches)
    return sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", nargs="+", help="sources in place of the design's")
    parser.add_argument("--cells", nargs="*", default=[], help="the kit's models of cells that the RTL instantiates")
    parser.add_argument("--list", required=True, help="file list that the simulator reads")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        fail("no simulator command")

    # Write the file list
    sources = args.rtl if args.rtl else design_sources(args.design)
    sources = args.cells + sources + SRAM_MODELS + [HARNESS]
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    Path(args.list).parent.mkdir(parents=True, exist_ok=True)
    Path(args.list).write_text("".join(f"{source}\n" for source in sources))
    print(f"unknown outputs: {len(sources)} sources in {args.list}", flush=True)

    # Run the simulation, echoing the harness's own lines
    print(f"unknown outputs: running {' '.join(command)}", flush=True)
    start = time.monotonic()
    summaries = []
    with open(args.log, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            fail(f"the simulator did not start: {error}")
        # Kill a run that goes past the time-out, even a silent one
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if PREFIX in line or "error" in line.lower():
                print(line.rstrip(), flush=True)
            summary = SUMMARY.search(line)
            if summary:
                summaries.append((int(summary.group(1)), int(summary.group(2))))
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    if timed_out:
        fail(f"time-out after {args.timeout} s, log in {args.log}")

    # Judge the exit status and the harness's summary together
    if len(summaries) != 1:
        fail(f"the simulation gave {len(summaries)} summaries, exit status {status}, log in {args.log}")
    unknown, checked = summaries[0]
    if unknown > 0 or status != 0:
        fail(f"{unknown} of {checked} outputs unknown after reset, exit status {status}, log in {args.log}")
    print(f"unknown outputs: PASS, {checked} outputs known after reset, {time.monotonic() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
