#!/usr/bin/env python3
# Timing-annotated poppy run

import argparse
import re
import signal
import subprocess
import sys
from pathlib import Path

SUMMARY = re.compile(
    r"^\[sdf\] (?P<file>\S+) \((?P<triplet>\w+), scope (?P<scope>\S+)\): "
    r"cells (?P<cells>\d+)/(?P<cells_all>\d+) matched \((?P<missing>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
    r"IOPATH (?P<paths_all>\d+) \((?P<paths>\d+) applied\); "
    r"INTERCONNECT/PORT (?P<wires_all>\d+) \((?P<wires>\d+) applied, (?P<unresolved>\d+) unresolved\); "
    r"TIMINGCHECK (?P<checks_all>\d+) \((?P<checks>\d+) applied\);.*"
    r"skipped constructs (?P<skipped>\d+); parse errors (?P<errors>\d+)")
CHECKS = re.compile(r"^\[tchk\] timing checks \([^)]*\): (\d+) violation\(s\) on (\d+) instance\(s\)")
REPORT_HEADER = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scopes", required=True, help="lines of an instance path and its SDF file")
    parser.add_argument("--checks", required=True, help="table of every timing-check violation")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if "-tchk_report" not in command:
        print("timing checks: the command names no report of violations", flush=True)
        return 2
    raw = Path(command[command.index("-tchk_report") + 1])

    # Name each SDF file with its scope
    for line in Path(args.scopes).read_text().splitlines():
        if line.strip():
            scope, sdf = line.split()
            command += ["-sdf", f"{scope}={sdf}"]
    raw.unlink(missing_ok=True)

    # Run, with each annotation summary repeated in the project's words
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    signal.signal(signal.SIGTERM, lambda *_: process.terminate())
    summary = None
    for line in process.stdout:
        print(line, end="", flush=True)
        found = SUMMARY.search(line)
        if found:
            counts = found.groupdict()
            print(f"annotation: {counts['file']} on {counts['scope']} ({counts['triplet'].lower()}): "
                  f"cells {counts['cells']} of {counts['cells_all']} "
                  f"with {counts['mismatch']} of another type, paths {counts['paths']} of {counts['paths_all']}, "
                  f"wires {counts['wires']} of {counts['wires_all']} with {counts['unresolved']} unresolved, "
                  f"checks {counts['checks']} of {counts['checks_all']}, skipped {counts['skipped']}, "
                  f"parse errors {counts['errors']}", flush=True)
        elif line.startswith("[sdf]"):
            print(f"annotation: unread summary: {line.strip()}", flush=True)
        found = CHECKS.search(line)
        if found:
            summary = (int(found.group(1)), int(found.group(2)))
    status = process.wait()

    # Copy the violations into the project's table
    if summary is None:
        print("timing checks: no summary of the checks", flush=True)
        return status or 2
    if not raw.is_file():
        print(f"timing checks: no report in {raw}", flush=True)
        return status or 2
    rows = [line.split("\t") for line in raw.read_text().splitlines() if line.strip()]
    if not rows or rows[0] != REPORT_HEADER or any(len(row) != len(REPORT_HEADER) for row in rows[1:]):
        print(f"timing checks: unread report {raw}", flush=True)
        return status or 2
    with open(args.checks, "w") as table:
        table.write("time_ps\tinstance\tcell\tcheck\treference_ps\tevent_ps\tlimit_ps\tshort_ps\n")
        for row in rows[1:]:
            row[3] = row[3].lstrip("$")
            table.write("\t".join(row) + "\n")
    if summary[0] != len(rows) - 1:
        print(f"timing checks: {summary[0]} violations counted, {len(rows) - 1} in {raw}", flush=True)
        return status or 2
    print(f"timing checks: {summary[0]} violations on {summary[1]} instances, listed in {args.checks}", flush=True)
    return status


if __name__ == "__main__":
    sys.exit(main())
