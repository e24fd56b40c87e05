#!/usr/bin/env python3
"""Hand-off constraints against the sign-off figures of the same layout."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# Sign-off corners and the hand-off corner that gives the same figures
CORNERS = [("SS", "slow"), ("FF", "fast"), ("TT", "typical")]

# Sign-off item, its corner, and the hand-off run that gives the same figure
CHECKS = [(kind, signoff_corner, corner)
          for signoff_corner, corner in CORNERS
          for kind in ("setup", "output_setup", "hold", "output_hold")]

REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_slacks(report):
    """Sign-off slack items in ps, by name."""
    slacks = {}
    for item in report["checks"]["slack"]["items"]:
        match = re.match(r"(-?[0-9.eE+-]+) ns", item.get("text", ""))
        if match:
            slacks[item["name"]] = float(match.group(1)) * 1000.0
    return slacks


def handoff_slacks(results, mode, corner):
    """Hand-off slacks in ps of one mode and corner, by kind."""
    path = results / f"{mode}_{corner}.txt"
    slacks = {}
    if not path.exists():
        return slacks
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) < 4 or words[0] != mode or words[1] != corner:
            raise SystemExit(f"handoff sdc check: FAIL, unparsed line in {path}: {line}")
        slacks[words[2]] = float(words[3])
    return slacks


def references(path):
    """Reference pins of an SDC, by clock."""
    found = {}
    if path.exists():
        for line in path.read_text().splitlines():
            match = REFERENCE.search(line)
            if match:
                found.setdefault(match.group(1), set()).add(match.group(2))
    return found


def stale_inputs(report, build, constraints):
    """Layout views and constraints that sign-off read and that differ from those of the hand-off."""
    inputs = report.get("inputs", {})
    stale = []
    for name, digest in inputs.items():
        if not name.startswith("build/") or not name.endswith((".def", ".lib")):
            continue
        path = build / name[len("build/"):]
        if not path.exists() or sha256(path) != digest:
            stale.append(name)
    name = f"constraints/{constraints.name}"
    if inputs.get(name) != sha256(constraints):
        stale.append(f"{name} (the hand-off's from {constraints})")
    return stale


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off folder of dsc_top")
    parser.add_argument("--results", type=Path, required=True, help="folder of the hand-off timing runs")
    parser.add_argument("--handoff", type=Path, required=True, help="hand-off folder")
    parser.add_argument("--build", type=Path, required=True, help="build folder of the layout")
    parser.add_argument("--constraints", type=Path, required=True, help="constraints that the hand-off was written from")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, help="largest difference in ps; without it the figures are only shown")
    parser.add_argument("--summary", type=Path, help="file for the compared figures")
    args = parser.parse_args()

    report_path = args.signoff / "report.json"
    if not report_path.exists():
        print(f"handoff sdc check: FAIL, no sign-off report {report_path}")
        return 1
    report = json.loads(report_path.read_text())

    # Compare only against a sign-off run of this very layout and these constraints
    stale = stale_inputs(report, args.build, args.constraints)
    if stale:
        print(f"handoff sdc check: FAIL, the sign-off report read other files: {', '.join(stale)}")
        return 1
    print(f"handoff sdc check: sign-off report {report_path} is of the layout in {args.build} and {args.constraints}")

    # Compare each mode's worst slacks
    signoff = signoff_slacks(report)
    rows = []
    failures = 0
    for mode in args.modes:
        for kind, signoff_corner, corner in CHECKS:
            expected = signoff.get(f"{kind}/{mode}/{signoff_corner}")
            measured = handoff_slacks(args.results, mode, corner).get(kind)
            label = f"{mode} {kind} {signoff_corner}"
            if expected is None or measured is None:
                missing = "sign-off" if expected is None else "hand-off"
                print(f"handoff sdc check: {label}, no {missing} figure, FAIL")
                failures += 1
                continue
            difference = measured - expected
            if args.tolerance is None:
                verdict = "shown"
            else:
                verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
            failures += verdict == "FAIL"
            print(f"handoff sdc check: {label}, sign-off {expected:.1f} ps, hand-off {measured:.1f} ps, "
                  f"difference {difference:+.1f} ps, {verdict}")
            rows.append((mode, kind, signoff_corner, expected, measured, difference))

    # Show the reference pins of each corner beside those that sign-off chose there
    pins = []
    for mode in args.modes:
        for signoff_corner, corner in CORNERS:
            handoff = references(args.handoff / f"dsc_top_{mode}_{corner}.sdc")
            chosen = references(args.signoff / "timing" / mode / signoff_corner / "effective.sdc")
            for clock in sorted(set(handoff) | set(chosen)):
                ours = sorted(handoff.get(clock, {"none"}))
                theirs = sorted(chosen.get(clock, {"none"}))
                same = "same" if ours == theirs else "other"
                print(f"handoff sdc check: {mode} {clock} {signoff_corner} reference {', '.join(ours)}; "
                      f"sign-off {', '.join(theirs)}, {same}")
                pins.append((mode, clock, signoff_corner, ",".join(ours), ",".join(theirs), same))

    if args.summary:
        with open(args.summary, "w") as handle:
            for row in rows:
                handle.write("slack\t%s\t%s\t%s\t%.1f\t%.1f\t%+.1f\n" % row)
            for row in pins:
                handle.write("reference\t%s\t%s\t%s\t%s\t%s\t%s\n" % row)

    compared = len(args.modes) * len(CHECKS)
    if args.tolerance is None:
        if failures:
            print(f"handoff sdc check: FAIL, {failures} of {compared} figures missing")
            return 1
        print(f"handoff sdc check: {compared} figures shown beside sign-off's, none judged")
        return 0
    if failures:
        print(f"handoff sdc check: FAIL, {failures} of {compared} figures missing or more than {args.tolerance} ps apart")
        return 1
    print(f"handoff sdc check: PASS, {compared} figures within {args.tolerance} ps of sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
