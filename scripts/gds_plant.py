#!/usr/bin/env python3
# Copy of a GDS with one shape of its top cell moved, for the comparison's self-test

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--shift-dbu", type=int, default=10)
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cells()[0]

    # Move the first shape of the first layer that the top cell draws on
    for index in layout.layer_indexes():
        shapes = top.shapes(index)
        if shapes.is_empty():
            continue
        shape = next(iter(shapes.each()))
        shape.transform(db.Trans(0, False, args.shift_dbu, 0))
        print(f"gds plant: moved one shape on {layout.get_info(index)} of {top.name} by {args.shift_dbu} dbu", flush=True)
        layout.write(args.copy)
        return
    print(f"gds plant: {top.name} draws no shape of its own", flush=True)
    sys.exit(1)


if __name__ == "__main__":
    main()
