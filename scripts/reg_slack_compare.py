#!/usr/bin/env python3
"""Register-to-register slack, layout flow against sign-off"""

import argparse
import os
import sys

SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
MODES = ("func", "mbist", "shift", "capture")
CHECKS = ("setup", "hold")
SIDES = {"max": "setup", "min": "hold"}


def instance(pin):
    return pin.rsplit("/", 1)[0]


def fail(message):
    print(f"reg slack compare: FAIL, {message}")
    sys.exit(1)


def read_flow(path):
    """Rows of one flow report, keyed by level, mode, corner and check"""
    rows = {}
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header[:5] != ["level", "mode", "corner", "check", "slack_ps"]:
            fail(f"{path} has no header line")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[2] not in SIGNOFF_CORNERS or fields[3] not in CHECKS:
                fail(f"{path}:{number} is not a slack line: {line.strip()}")
            level, mode, corner, check, slack, start, end = fields
            if slack == "none":
                fail(f"{path}:{number}, the flow found no {check} path of {level} {mode} {corner}")
            try:
                value = float(slack)
            except ValueError:
                fail(f"{path}:{number} has no slack: {line.strip()}")
            rows[(level, mode, corner, check)] = (value, start, end)
    corners = {key[2] for key in rows}
    if not rows or len(rows) != 2 * len(corners):
        fail(f"{path} lacks a setup or hold line of a corner")
    return rows


def read_signoff(path):
    """Worst setup and hold slack in ps over the endpoints whose start and end are registers"""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    registers = set()
    slacks = []
    worst_rows = set()
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "register":
                if len(fields) < 2:
                    fail(f"{path}:{number} is not a register line")
                registers.add(instance(fields[1]))
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in SIDES:
                    fail(f"{path}:{number} is not a slack line")
                try:
                    value = float(fields[4]) * 1000
                except ValueError:
                    fail(f"{path}:{number} has no slack")
                slacks.append((fields[2], value, fields[5], fields[6]))
            elif fields[0] == "worst" and len(fields) == 3:
                worst_rows.add(fields[1])
    if worst_rows != set(SIDES):
        fail(f"{path} lacks sign-off's worst setup or hold line, so its endpoint list is incomplete")
    if not registers:
        fail(f"{path} names no register")
    worst = {}
    for check, value, end, start in slacks:
        if check not in CHECKS or "/" not in end or "/" not in start:
            continue
        if instance(end) not in registers or instance(start) not in registers:
            continue
        if check not in worst or value < worst[check][0]:
            worst[check] = (value, start, end)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's build folder, with LEVEL/timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--limit", type=float, default=5.0, help="largest difference allowed, in ps")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="sign-off's folder of a level whose run has another name, such as an ECO's")
    parser.add_argument("reports", nargs="+", help="the flow's reports from reg_slack_compare.tcl")
    arguments = parser.parse_args()

    # Read the flow's figures
    flow = {}
    for path in arguments.reports:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        rows = read_flow(path)
        print(f"reg slack compare: {len(rows)} flow figures from {path}")
        flow.update(rows)

    # Read sign-off's figures for the same runs
    runs = dict(entry.split("=", 1) for entry in arguments.run)
    signoff = {}
    for level, mode, corner in sorted({key[:3] for key in flow}):
        path = os.path.join(arguments.signoff, runs.get(level, level), "timing", mode, SIGNOFF_CORNERS[corner], "sta.tsv")
        worst = read_signoff(path)
        print(f"reg slack compare: sign-off figures from {path}")
        for check in CHECKS:
            if check not in worst:
                fail(f"{path} has no {check} endpoint between registers")
            signoff[(level, mode, corner, check)] = worst[check]

    # Print the table
    print()
    print(f"{'level':10} {'mode':8} {'corner':6} {'check':6} {'flow ps':>9} {'sign-off ps':>11} {'diff ps':>8}  worst endpoint")
    over = []
    largest = None
    def order(key):
        level, mode, corner, check = key
        return level, MODES.index(mode) if mode in MODES else len(MODES), mode, list(SIGNOFF_CORNERS).index(corner), CHECKS.index(check)

    for key in sorted(flow, key=order):
        flow_slack, _, flow_end = flow[key]
        signoff_slack, _, signoff_end = signoff[key]
        difference = flow_slack - signoff_slack
        same = "same" if flow_end == signoff_end else f"flow {flow_end}, sign-off {signoff_end}"
        level, mode, corner, check = key
        print(f"{level:10} {mode:8} {SIGNOFF_CORNERS[corner]:6} {check:6} {flow_slack:9.1f} {signoff_slack:11.1f} "
              f"{difference:+8.1f}  {same}")
        if largest is None or abs(difference) > abs(largest[1]):
            largest = (key, difference)
        if abs(difference) > arguments.limit:
            over.append(key)
    print()

    # Give the verdict
    key, difference = largest
    where = f"{key[0]} {key[1]} {SIGNOFF_CORNERS[key[2]]} {key[3]}"
    if over:
        fail(f"{len(over)} of {len(flow)} figures differ by more than {arguments.limit:g} ps, "
             f"largest {difference:+.2f} ps at {where}")
    print(f"reg slack compare: PASS, {len(flow)} figures within {arguments.limit:g} ps, "
          f"largest {difference:+.2f} ps at {where}")


if __name__ == "__main__":
    main()
