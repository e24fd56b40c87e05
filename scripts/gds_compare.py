#!/usr/bin/env python3
# GDS of a level against a released one

import argparse
import struct
import sys
import time
from pathlib import Path

# Records whose body is a date: BGNLIB and BGNSTR, twelve 2-byte words
DATED = {0x0102, 0x0502}


def fail(message):
    print(f"gds compare: FAIL, {message}", flush=True)
    sys.exit(1)


# Split a stream into records, with each date body set to zero
def records(path):
    data = path.read_bytes()
    position = 0
    dates = 0
    chunks = []
    while position < len(data):
        if position + 4 > len(data):
            fail(f"{path} ends inside a record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            fail(f"{path} has a record of {length} bytes at byte {position}")
        body = data[position + 4:position + length]
        if kind in DATED:
            body = bytes(len(body))
            dates += 1
        chunks.append((kind, body))
        position += length
        if kind == 0x0400:
            break
    if not chunks or chunks[-1][0] != 0x0400:
        fail(f"{path} has no ENDLIB record")
    return chunks, dates


# Count the area that one layout holds and the other lacks, layer by layer
def xor_layers(reference, candidate, threads):
    import klayout.db as db

    layouts = []
    for path in (reference, candidate):
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)
    tops = [layout.top_cells() for layout in layouts]
    if any(len(cells) != 1 for cells in tops):
        fail(f"top cells {[cell.name for cell in tops[0]]} and {[cell.name for cell in tops[1]]}, one each expected")
    if tops[0][0].name != tops[1][0].name:
        fail(f"top cell {tops[1][0].name} against {tops[0][0].name}")

    layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    differing = []
    store = db.DeepShapeStore()
    store.threads = threads
    for layer, datatype in sorted(layers):
        regions = []
        texts = []
        for layout, cells in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                texts.append(set())
                continue
            regions.append(db.Region(cells[0].begin_shapes_rec(index), store))
            found = set()
            shapes = cells[0].begin_shapes_rec(index)
            shapes.shape_flags = db.Shapes.STexts
            while not shapes.at_end():
                text = shapes.shape().text.transformed(shapes.trans())
                found.add((text.string, text.x, text.y))
                shapes.next()
            texts.append(found)
        difference = regions[0] ^ regions[1]
        area = difference.area()
        text_difference = len(texts[0] ^ texts[1])
        status = "equal" if area == 0 and text_difference == 0 else "DIFFERS"
        print(f"gds compare: layer {layer}/{datatype} {status}, {regions[0].count()} and {regions[1].count()} shapes, "
              f"xor area {area} dbu2, {text_difference} labels apart", flush=True)
        if status != "equal":
            differing.append(f"{layer}/{datatype}")
    return len(layers), differing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the released GDS")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("candidate", help="the GDS built now")
    args = parser.parse_args()
    reference = Path(args.reference)
    candidate = Path(args.candidate)
    for path in (reference, candidate):
        if not path.is_file():
            fail(f"{path} is missing")
    start = time.monotonic()

    # Compare the streams with their dates set aside
    print(f"gds compare: {candidate} against {reference}", flush=True)
    if reference.read_bytes() == candidate.read_bytes():
        print(f"gds compare: PASS, byte for byte equal, {time.monotonic() - start:.0f} s", flush=True)
        return
    old, old_dates = records(reference)
    new, new_dates = records(candidate)
    if old == new:
        print(f"gds compare: PASS, equal record for record but for the dates of {new_dates} library and cell "
              f"headers, {time.monotonic() - start:.0f} s", flush=True)
        return
    print(f"gds compare: the streams differ beyond their dates ({len(old)} and {len(new)} records), "
          f"comparing every layer by XOR", flush=True)

    # Fall back to the geometry of every layer
    layers, differing = xor_layers(reference, candidate, args.threads)
    if differing:
        fail(f"{len(differing)} of {layers} layers differ: {' '.join(differing)}")
    print(f"gds compare: PASS, every one of {layers} layers equal by XOR and labels, "
          f"{time.monotonic() - start:.0f} s", flush=True)


if __name__ == "__main__":
    main()
