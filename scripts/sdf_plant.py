#!/usr/bin/env python3
# Delay one wire, or raise one flop's hold limit, in a copy of an SDF file

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from annotation import INSTANCE, WIRE, longer_wire  # noqa: E402

SCAN_FLOP = re.compile(r"^\s*(SDFH\w*_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"sdf plant: FAIL, {message}", flush=True)
    sys.exit(1)


# Escape a netlist name as the SDF file writes it
def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name.lstrip("\\").rstrip())


# Pick the first scan flop, by name, whose scan input comes straight from another scan flop
def chain_link(netlist):
    text = Path(netlist).read_text()
    flops = {}
    for block in re.split(r";\s*\n", text):
        found = SCAN_FLOP.match(block.strip("\n"))
        if found:
            flops[found.group(2).strip()] = dict((pin, net.strip()) for pin, net in CONNECTION.findall(block))
    outputs = {pins.get("QN"): name for name, pins in flops.items() if pins.get("QN")}
    for name in sorted(flops):
        source = outputs.get(flops[name].get("SI"))
        if source and source != name:
            return source, name
    fail(f"no scan flop in {netlist} takes its scan input straight from another")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--out", required=True)
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--add-ps", type=float, help="delay to add to the wire")
    change.add_argument("--hold-ps", type=float, help="hold limit of the flop's scan input")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--chain-link", metavar="NETLIST",
                        help="take the clock wire or scan input of a chain link's second flop")
    choice.add_argument("--from-pin", metavar="REGEX", help="take the first wire whose driver pin matches")
    args = parser.parse_args()

    # Find the wire or the flop
    flop = None
    if args.chain_link:
        source, flop = chain_link(args.chain_link)
        print(f"sdf plant: chain link from {source} to {flop}", flush=True)
        flop = sdf_name(flop)
        wanted = lambda start, load: load == f"{flop}/CLK"  # noqa: E731
    elif args.hold_ps is not None:
        fail("a hold limit needs --chain-link")
    else:
        pattern = re.compile(args.from_pin)
        wanted = lambda start, load: bool(pattern.search(start))  # noqa: E731

    # Copy the file with that one wire longer, or with every hold limit of the flop's scan input raised
    planted = None
    instance = None
    limits = 0
    with open(args.sdf) as sdf, open(args.out, "w") as copy:
        for line in sdf:
            found = INSTANCE.match(line)
            if found:
                instance = found.group(1).strip()
            if args.hold_ps is not None:
                if instance == flop and "(HOLD " in line and re.search(r"edge SI\)", line):
                    line = re.sub(r"\([^()]*\)\)\s*$", f"({args.hold_ps:.3f}::{args.hold_ps:.3f}))\n", line)
                    limits += 1
            else:
                found = WIRE.match(line)
                if found and planted is None and wanted(found.group(2), found.group(3)):
                    indent, start, load, rise, fall = found.groups()
                    extra = [args.add_ps] * 3
                    line = longer_wire(indent, start, load, rise, fall, extra, extra)
                    planted = f"{start} to {load}"
            copy.write(line)
    if args.hold_ps is not None:
        if not limits:
            fail(f"no hold limit of {flop}/SI in {args.sdf}")
        print(f"sdf plant: {limits} hold limits of {flop}/SI set to {args.hold_ps:.0f} ps, written to {args.out}",
              flush=True)
        return
    if planted is None:
        fail(f"no wire to plant in {args.sdf}")
    print(f"sdf plant: {args.add_ps:.0f} ps more on the wire from {planted}, written to {args.out}", flush=True)


if __name__ == "__main__":
    main()
