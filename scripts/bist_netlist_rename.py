#!/usr/bin/env python3
# Netlist copy with instances renamed

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"bist netlist rename: FAIL, {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("renames", nargs="+", metavar="OLD=NEW",
                        help="escaped instance names, without the backslash")
    args = parser.parse_args()

    # Rename every pair in one sweep, so that two names can trade places
    names = {}
    for pair in args.renames:
        old, _, new = pair.partition("=")
        if not old or not new:
            fail(f"{pair} is not OLD=NEW")
        names[old] = new
    text = Path(args.netlist).read_text()
    pattern = re.compile(r"^(\s*\w+\s+)\\(" + "|".join(re.escape(old) for old in names) + r") (\s*\()", re.M)
    counts = {old: 0 for old in names}

    def rename(found):
        counts[found.group(2)] += 1
        return f"{found.group(1)}\\{names[found.group(2)]} {found.group(3)}"

    copy = pattern.sub(rename, text)
    for old, count in counts.items():
        if count != 1:
            fail(f"{args.netlist} has {count} instances named {old}, not one")
    Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(args.copy).write_text(copy)
    for old, new in names.items():
        print(f"bist netlist rename: {old} is {new} in {args.copy}", flush=True)


if __name__ == "__main__":
    main()
