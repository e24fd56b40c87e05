#!/usr/bin/env python3
"""Outline and pins of a level's abstract against a released one.

Compares the macro's size, its signal and supply pins in order, and each pin's layer and shapes. Exits 1 on
any difference, and on a file without the macro or without pins.
"""

import argparse
import re
import sys
from pathlib import Path


def read(path, macro):
    text = path.read_text()
    match = re.search(rf"\nMACRO {re.escape(macro)}\n(.*?)\nEND {re.escape(macro)}", text, re.S)
    if not match:
        sys.exit(f"lef pins compare: FAIL, no macro {macro} in {path}")
    body = match.group(1)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        sys.exit(f"lef pins compare: FAIL, no size of {macro} in {path}")
    pins = {}
    order = []
    for pin in re.finditer(r"\n\s*PIN\s+(\S+)\n(.*?)\n\s*END\s+\1(?=\s)", body, re.S):
        name, pin_body = pin.groups()
        shapes = re.findall(r"LAYER\s+(\S+)\s*;\s*((?:RECT[^;]*;\s*)+)", pin_body)
        pins[name] = [(layer, tuple(" ".join(rect.split()) for rect in re.findall(r"RECT\s+([^;]*);", rects)))
                      for layer, rects in shapes]
        order.append(name)
    if not pins:
        sys.exit(f"lef pins compare: FAIL, no pin of {macro} in {path}")
    return size.groups(), pins, order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", type=Path, required=True, help="abstract of the released level")
    parser.add_argument("--new", type=Path, required=True, help="abstract of the new level")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    old_size, old_pins, old_order = read(args.released, args.macro)
    new_size, new_pins, new_order = read(args.new, args.macro)
    faults = []
    if old_size != new_size:
        faults.append(f"outline {' x '.join(old_size)} became {' x '.join(new_size)} um")
    if old_order != new_order:
        faults.append("pin names or their order differ")
    moved = [name for name in old_order if old_pins[name] != new_pins.get(name)]
    if moved:
        faults.append(f"{len(moved)} pins with another layer or shape, such as {', '.join(moved[:4])}")
    print(f"lef pins compare: {args.macro} outline {' x '.join(new_size)} um, {len(new_order)} pins, "
          f"{len(moved)} moved")
    if faults:
        print(f"lef pins compare: FAIL, {'; '.join(faults)}")
        sys.exit(1)
    print(f"lef pins compare: PASS, {args.macro} keeps the released outline and every pin")


if __name__ == "__main__":
    main()
