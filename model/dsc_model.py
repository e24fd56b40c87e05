#!/usr/bin/env python3
"""Moldavite-DSC reference model"""

import argparse
import json
import math
import os
import sys

SLICE_WIDTH = 360
SLICE_HEIGHT = 16
SLICE_PIXELS = SLICE_WIDTH * SLICE_HEIGHT
GROUP_PIXELS = 3
GROUPS_PER_LINE = SLICE_WIDTH // GROUP_PIXELS
LINE_BYTES = SLICE_WIDTH * 4
GRID_COLUMNS = 8
RECTANGLES = 16
LANES = 4

BPP_MIN = 6
BPP_MAX = 12
MAX_COLUMNS = 8
MAX_ROWS = 255

QLEVEL_MAX = 10
RC_INIT_FULLNESS = 256
RC_FULLNESS_FLOOR = 0
RC_QLEVEL_SHIFT = 5
RC_LAG = 3
RC_GROUP_MARGIN = 4
WORST_GROUP_BITS = 143
SKIP_RESERVE_BITS = 3 * WORST_GROUP_BITS

PACKET_MARKER = 0xD5
RECORD_WORDS = 70
MAX_ERROR_LINES = 8
NO_SLICE = 0xFFFF

PAIR_CYCLE_BUDGET = 12500
DSI_WORD_BITS = 64

Y_MAX = 1023
C_MAX = 2047
COMPONENT_MAX = (Y_MAX, C_MAX, C_MAX)
EDGE_NEIGHBOUR = (512, 1024, 1024)


# Test image

def image_word(x, y, seed, noise_bits):
    """Memory word of frame pixel (x, y) in the test image.

    h = (x * 0x9E3779B1 + y * 0x85EBCA77 + seed * 0xC2B2AE3D) mod 2^32
    h = h ^ (h >> 15)
    h = (h * 0x2C1B3C6D) mod 2^32
    h = h ^ (h >> 12)
    mask = (1 << noise_bits) - 1
    R = (2*x + y + 64*seed + (h & mask)) mod 1024
    G = (x + 3*y + 32*seed + ((h >> 10) & mask)) mod 1024
    B = (x + 2*y + 16*seed + ((h >> 20) & mask)) mod 1024
    memory word = (R << 20) | (G << 10) | B   (bits 31:30 zero)
    """
    h = (x * 0x9E3779B1 + y * 0x85EBCA77 + seed * 0xC2B2AE3D) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
    h ^= h >> 12
    mask = (1 << noise_bits) - 1
    red = (2 * x + y + 64 * seed + (h & mask)) % 1024
    green = (x + 3 * y + 32 * seed + ((h >> 10) & mask)) % 1024
    blue = (x + 2 * y + 16 * seed + ((h >> 20) & mask)) % 1024
    return (red << 20) | (green << 10) | blue


def split_word(word):
    return (word >> 20) & 0x3FF, (word >> 10) & 0x3FF, word & 0x3FF


# Frame settings

class Frame:
    """Settings of one frame as the registers take them."""

    def __init__(self, case):
        self.name = case["name"]
        self.base = case["base"] & 0xFF_FFFF_FFFF
        self.stride = case["stride"] & 0xFFFFF
        self.columns = case["columns"] & 0xF
        self.rows = case["rows"] & 0xFF
        self.bpp = case["bpp"] & 0x1F
        self.seed = case["seed"] & 0xFFFFFFFF
        self.noise_bits = case["noise_bits"]
        self.error_lines = sorted(set(case.get("error_lines", [])))
        enabled = [tuple(r) for r in case.get("rects", [])]
        disabled = [tuple(r) for r in case.get("disabled_rects", [])]
        if len(enabled) + len(disabled) > RECTANGLES:
            raise ValueError(f"{self.name}: more than {RECTANGLES} rectangles")
        if len(self.error_lines) > MAX_ERROR_LINES:
            raise ValueError(f"{self.name}: more than {MAX_ERROR_LINES} error lines")
        self.rects = [tuple(v & 0xFFF for v in r) for r in enabled + disabled]
        self.rect_enable = (1 << len(enabled)) - 1

    def valid(self):
        return (BPP_MIN <= self.bpp <= BPP_MAX
                and 1 <= self.columns <= MAX_COLUMNS
                and 1 <= self.rows <= MAX_ROWS
                and self.base % 16 == 0
                and self.stride % 16 == 0
                and self.stride >= LINE_BYTES * self.columns)

    def width(self):
        return self.columns * SLICE_WIDTH

    def height(self):
        return self.rows * SLICE_HEIGHT

    def pixel(self, x, y):
        if y in self.error_lines:
            return 0
        return image_word(x, y, self.seed, self.noise_bits)

    def memory_word(self, address):
        offset = address - self.base
        y, byte = divmod(offset, self.stride)
        return image_word(byte // 4, y, self.seed, self.noise_bits)


# Slice selection

def clip_rect(rect, width, height):
    x0, y0, x1, y1 = rect
    if x0 > x1 or y0 > y1 or x0 >= width or y0 >= height:
        return None
    return x0, y0, min(x1, width - 1), min(y1, height - 1)


def touched_slices(frame):
    """Touched (row, column) positions in raster order."""
    touched = set()
    for i, rect in enumerate(frame.rects):
        if not frame.rect_enable >> i & 1:
            continue
        clipped = clip_rect(rect, frame.width(), frame.height())
        if clipped is None:
            continue
        x0, y0, x1, y1 = clipped
        for row in range(y0 // SLICE_HEIGHT, y1 // SLICE_HEIGHT + 1):
            for column in range(x0 // SLICE_WIDTH, x1 // SLICE_WIDTH + 1):
                touched.add((row, column))
    return sorted(touched)


def slice_pairs(slices):
    """Pairs (lane, slice A, slice B or None) in hand-out order."""
    pairs = []
    for k in range(0, len(slices), 2):
        second = slices[k + 1] if k + 1 < len(slices) else None
        pairs.append(((k // 2) % LANES, slices[k], second))
    return pairs


def line_address(frame, row, column, line):
    return frame.base + (SLICE_HEIGHT * row + line) * frame.stride + LINE_BYTES * column


def slice_pixels(frame, row, column):
    """Pixel words of a slice in raster order, error lines as zero."""
    words = []
    for line in range(SLICE_HEIGHT):
        y = SLICE_HEIGHT * row + line
        x0 = SLICE_WIDTH * column
        words.extend(frame.pixel(x0 + p, y) for p in range(SLICE_WIDTH))
    return words


def descriptor_word(row, column, present):
    return (0b11 << 30) | (present << 29) | ((row & 0xFF) << 20) | ((column & 0xF) << 16)


def lane_streams(frame):
    """Words that each lane sends on its pixel stream, per lane."""
    streams = {lane: [] for lane in range(LANES)}
    for lane, first, second in slice_pairs(touched_slices(frame)):
        stream = streams[lane]
        stream.append(descriptor_word(*first, 1))
        if second is None:
            stream.append(descriptor_word(0, 0, 0))
            stream.extend(slice_pixels(frame, *first))
            continue
        stream.append(descriptor_word(*second, 1))
        for a, b in zip(slice_pixels(frame, *first), slice_pixels(frame, *second)):
            stream.append(a)
            stream.append(b)
    return streams


# Color conversion

def rgb_to_ycocg(red, green, blue):
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    return t + (cg >> 1), co + 1024, cg + 1024


# Prediction

def median(a, b, c):
    return max(min(a, b), min(max(a, b), c))


def predict(recon, line, p, component):
    """Median-adaptive prediction of one component from reconstructed pixels."""
    if line == 0 and p == 0:
        a = b = c = EDGE_NEIGHBOUR[component]
    elif line == 0:
        a = recon[p - 1][component]
        b = c = a
    elif p == 0:
        b = recon[(line - 1) * SLICE_WIDTH][component]
        a = c = b
    else:
        here = line * SLICE_WIDTH + p
        a = recon[here - 1][component]
        b = recon[here - SLICE_WIDTH][component]
        c = recon[here - SLICE_WIDTH - 1][component]
    return median(a, b, a + b - c)


# Quantization and reconstruction

def quantize(e, q):
    half = (1 << (q - 1)) if q > 0 else 0
    m = (abs(e) + half) >> q
    return -m if e < 0 else m


def reconstruct(prediction, coded, q, component):
    return min(max(prediction + (coded << q), 0), COMPONENT_MAX[component])


# Entropy coding

def value_bits(v):
    """Least n with -2^(n-1) <= v < 2^(n-1), 0 for v = 0."""
    if v == 0:
        return 0
    if v > 0:
        return v.bit_length() + 1
    return (-v - 1).bit_length() + 1


def group_code(values, predicted):
    """Code of one group as (code, length, req per component)."""
    code = 0
    length = 0
    reqs = []
    for component in range(3):
        three = values[component]
        req = max(value_bits(v) for v in three)
        used = max(req, predicted[component])
        ones = used - predicted[component]
        code = (code << (ones + 1)) | (((1 << ones) - 1) << 1)
        length += ones + 1
        mask = (1 << used) - 1
        for v in three:
            code = (code << used) | (v & mask)
        length += 3 * used
        reqs.append(req)
    return code, length, reqs


# Rate control

def line_budget(bpp):
    return SLICE_WIDTH * bpp


def qlevel(fullness):
    return min(max(fullness >> RC_QLEVEL_SHIFT, 0), QLEVEL_MAX)


def skip_group(used_before, bpp):
    return used_before + SKIP_RESERVE_BITS > line_budget(bpp)


def next_fullness(fullness, bits, bpp):
    return max(fullness + bits - (3 * bpp - RC_GROUP_MARGIN), RC_FULLNESS_FLOOR)


# Chunks and packets

def chunk_bytes(bpp):
    return 45 * bpp


def chunk_words(bpp):
    return math.ceil(chunk_bytes(bpp) / 8)


def chunk_to_words(code, length, bpp):
    """Chunk words of a line's code, first bit in bit 63 of the first word."""
    total = chunk_words(bpp) * DSI_WORD_BITS
    if length > line_budget(bpp):
        raise ValueError(f"line code of {length} bits exceeds {line_budget(bpp)}")
    padded = code << (total - length)
    return [(padded >> (total - DSI_WORD_BITS * (i + 1))) & 0xFFFF_FFFF_FFFF_FFFF
            for i in range(chunk_words(bpp))]


def packet_header(row, column, line, bpp):
    return ((PACKET_MARKER << 56) | ((row & 0xFF) << 48) | ((column & 0xF) << 44)
            | ((line & 0xF) << 40) | ((bpp & 0xFF) << 32) | chunk_bytes(bpp))


# Slice encoder

class SliceResult:
    def __init__(self):
        self.chunks = []
        self.line_bits = []
        self.recon = []
        self.skipped = 0
        self.qlevels = set()
        self.fullness_low = RC_INIT_FULLNESS
        self.fullness_high = RC_INIT_FULLNESS
        self.trace = []


def encode_slice(words, bpp, trace=False):
    """Encode one slice from its 5,760 pixel words in raster order."""
    if len(words) != SLICE_PIXELS:
        raise ValueError(f"a slice has {SLICE_PIXELS} pixels, got {len(words)}")
    result = SliceResult()
    history = [RC_INIT_FULLNESS] * RC_LAG
    fullness = RC_INIT_FULLNESS
    predicted = [0, 0, 0]
    recon = result.recon

    for line in range(SLICE_HEIGHT):
        code = 0
        length = 0
        cumulative = []

        for g in range(GROUPS_PER_LINE):
            n = line * GROUPS_PER_LINE + g

            # Decide qlevel and skip from the lagged state
            q = qlevel(history[n])
            used_before = cumulative[g - RC_LAG] if g >= RC_LAG else 0
            skip = skip_group(used_before, bpp)

            # Predict, quantize and reconstruct the three pixels
            values = ([], [], [])
            for p in range(GROUP_PIXELS * g, GROUP_PIXELS * (g + 1)):
                source = rgb_to_ycocg(*split_word(words[line * SLICE_WIDTH + p]))
                pixel = []
                for component in range(3):
                    prediction = predict(recon, line, p, component)
                    coded = 0 if skip else quantize(source[component] - prediction, q)
                    pixel.append(reconstruct(prediction, coded, q, component))
                    values[component].append(coded)
                recon.append(tuple(pixel))

            # Code the group
            if skip:
                bits = 0
                predicted = [0, 0, 0]
                result.skipped += 1
            else:
                group, bits, predicted = group_code(values, predicted)
                code = (code << bits) | group
                length += bits
            cumulative.append(length)

            # Update the fullness model
            fullness = next_fullness(fullness, bits, bpp)
            history.append(fullness)
            result.qlevels.add(q)
            result.fullness_low = min(result.fullness_low, fullness)
            result.fullness_high = max(result.fullness_high, fullness)
            if trace:
                result.trace.append((line, g, q, history[n], used_before, skip,
                                     bits, fullness, tuple(values)))

        result.line_bits.append(length)
        result.chunks.append(chunk_to_words(code, length, bpp))
    return result


# Throughput arithmetic

def pair_pixels():
    return 2 * SLICE_PIXELS


def pair_cycles_left(budget=PAIR_CYCLE_BUDGET):
    return budget - pair_pixels()


def pixel_cycles(slices=8):
    return slices * SLICE_PIXELS // 4


def dsi_output_cycles(bpp, slices=8):
    return slices * SLICE_HEIGHT * (1 + chunk_words(bpp))


def print_arithmetic():
    print(f"pixels of a slice pair: {pair_pixels()}")
    print(f"cycles left of {PAIR_CYCLE_BUDGET}: {pair_cycles_left()}")
    print(f"pixel cycles of eight slices at four pixels a cycle: {pixel_cycles()}")
    print(f"longest group code: {WORST_GROUP_BITS} bits, skip reserve {SKIP_RESERVE_BITS}")
    print("bpp  line bits  chunk bytes  chunk words  packet words  DSI cycles  keeps up")
    for bpp in list(range(BPP_MIN, BPP_MAX + 1)) + [16]:
        cycles = dsi_output_cycles(bpp)
        keeps_up = "yes" if cycles <= pixel_cycles() else "no"
        print(f"{bpp:3d}  {line_budget(bpp):9d}  {chunk_bytes(bpp):11d}  "
              f"{chunk_words(bpp):11d}  {chunk_words(bpp) + 1:12d}  {cycles:10d}  {keeps_up}")


# Case files

def generated_note(source):
    return f"// generated by model/dsc_model.py from {source}, do not edit"


def config_words(frame, slices, packets, refused):
    """Configuration words of a case with a label for each."""
    words = [
        (frame.base & 0xFFFFFFFF, "base_lo"),
        (frame.base >> 32, "base_hi"),
        (frame.stride, "stride"),
        (frame.columns | (frame.rows << 8), "geometry"),
        (frame.bpp, "bpp"),
        (frame.rect_enable, "rect_enable"),
    ]
    for i in range(RECTANGLES):
        x0, y0, x1, y1 = frame.rects[i] if i < len(frame.rects) else (0, 0, 0, 0)
        words.append((x0 | (x1 << 16), f"rect_x {i}"))
        words.append((y0 | (y1 << 16), f"rect_y {i}"))
    words.append((frame.seed, "seed"))
    words.append((frame.noise_bits, "noise_bits"))
    words.append((len(frame.error_lines), "error lines"))
    for i in range(MAX_ERROR_LINES):
        line = frame.error_lines[i] if i < len(frame.error_lines) else 0xFFFFFFFF
        words.append((line, f"error line {i}"))
    words.append((slices, "touched slices"))
    words.append((packets, "expected packets"))
    words.append((int(refused), "refused"))
    return words


class Statistics:
    def __init__(self):
        self.slices = 0
        self.line_bits = []
        self.groups = 0
        self.skipped = 0
        self.qlevels = set()
        self.fullness_low = RC_INIT_FULLNESS
        self.fullness_high = RC_INIT_FULLNESS

    def add(self, result):
        self.slices += 1
        self.line_bits.extend(result.line_bits)
        self.groups += SLICE_HEIGHT * GROUPS_PER_LINE
        self.skipped += result.skipped
        self.qlevels |= result.qlevels
        self.fullness_low = min(self.fullness_low, result.fullness_low)
        self.fullness_high = max(self.fullness_high, result.fullness_high)

    def summary(self, bpp):
        if not self.slices:
            return "no slices"
        bits = self.line_bits
        return (f"line bits min {min(bits)} mean {sum(bits) / len(bits):.1f} max {max(bits)} "
                f"of {line_budget(bpp)}, skipped {self.skipped} of {self.groups} groups, "
                f"qlevel {min(self.qlevels)} to {max(self.qlevels)}, "
                f"fullness {self.fullness_low} to {self.fullness_high}")


def generate_case(case, out, source):
    frame = Frame(case)
    refused = not frame.valid()
    slices = [] if refused else touched_slices(frame)
    statistics = Statistics()
    note = generated_note(source)

    # Encode every touched slice
    records = []
    for i, (row, column) in enumerate(slices):
        result = encode_slice(slice_pixels(frame, row, column), frame.bpp)
        statistics.add(result)
        for line, chunk in enumerate(result.chunks):
            header = packet_header(row, column, line, frame.bpp)
            record = [f"{header:016x} // slice {i} row {row} column {column} line {line}"]
            record += [f"{word:016x}" for word in chunk]
            record += ["0" * 16] * (RECORD_WORDS - len(record))
            records.append(record)
        if (i + 1) % 8 == 0 or i + 1 == len(slices):
            print(f"  {frame.name}: encoded {i + 1} of {len(slices)} slices", flush=True)

    # Write the configuration
    path = os.path.join(out, f"{frame.name}.cfg.hex")
    with open(path, "w") as f:
        f.write(note + "\n")
        for word, label in config_words(frame, len(slices), SLICE_HEIGHT * len(slices), refused):
            f.write(f"{word:08x} // {label}\n")

    # Write the expected packets
    path = os.path.join(out, f"{frame.name}.exp.hex")
    with open(path, "w") as f:
        f.write(note + "\n")
        for record in records:
            f.writelines(text + "\n" for text in record)

    # Write the slice index
    path = os.path.join(out, f"{frame.name}.idx.hex")
    index = {position: i for i, position in enumerate(slices)}
    with open(path, "w") as f:
        f.write(note + "\n")
        if not refused:
            for row in range(frame.rows):
                for column in range(GRID_COLUMNS):
                    f.write(f"{index.get((row, column), NO_SLICE):04x}\n")

    if refused:
        return f"{frame.name}: refused"
    return (f"{frame.name}: {len(slices)} slices, {SLICE_HEIGHT * len(slices)} packets, "
            f"bpp {frame.bpp}, {statistics.summary(frame.bpp)}")


def generate_cases(cases_path, out):
    with open(cases_path) as f:
        cases = json.load(f)
    source = os.path.relpath(cases_path, os.path.join(os.path.dirname(__file__), ".."))
    os.makedirs(out, exist_ok=True)
    names = [case["name"] for case in cases]
    if len(set(names)) != len(names):
        raise ValueError("case names must be unique")
    summaries = []
    for case in cases:
        print(f"case {case['name']}", flush=True)
        summaries.append(generate_case(case, out, source))
    print("summary")
    for line in summaries:
        print(f"  {line}")


# Single slice entry

def read_words(path):
    words = []
    with open(path) as f:
        for text in f:
            text = text.split("//")[0].split("#")[0].strip()
            words.extend(int(token, 16) for token in text.split())
    return words


def print_slice(path, bpp, row, column, trace):
    words = read_words(path)
    for word in words:
        if word >> 30:
            raise ValueError(f"{word:08x} is not a pixel word")
    result = encode_slice(words, bpp, trace)
    if trace:
        print("// line group q F(n-3) U skip bits F values")
        for line, g, q, lagged, used, skip, bits, fullness, values in result.trace:
            print(f"// {line:2d} {g:3d} {q:2d} {lagged:6d} {used:5d} {int(skip)} "
                  f"{bits:3d} {fullness:6d} {list(values)}")
    for line, chunk in enumerate(result.chunks):
        print(f"// line {line}: {result.line_bits[line]} of {line_budget(bpp)} bits")
        print(f"{packet_header(row, column, line, bpp):016x}")
        for word in chunk:
            print(f"{word:016x}")


def find_case(cases_path, name):
    with open(cases_path) as f:
        for case in json.load(f):
            if case["name"] == name:
                return valid_frame(case)
    raise ValueError(f"no case {name} in {cases_path}")


def valid_frame(case):
    frame = Frame(case)
    if not frame.valid():
        raise ValueError(f"{frame.name}: the settings are refused")
    return frame


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Bit-exact reference model of the Moldavite-DSC encoder.",
        epilog="Examples:\n"
               "  dsc_model.py --cases tests/cases/cases.json --out tests/cases\n"
               "  dsc_model.py --cases tests/cases/cases.json --pixel-words smoke --column 1 > slice.hex\n"
               "  dsc_model.py --slice-words slice.hex --bpp 8 --trace\n"
               "  dsc_model.py --cases tests/cases/cases.json --lane-words workload --lane 2\n"
               "  dsc_model.py --arithmetic\n\n"
               "A --slice-words file holds the 5,760 pixel words {2'b00, R, G, B} of one\n"
               "slice in raster order, in hex, any number a line, with // or # comments.\n"
               "The output gives, for each line, the packet header and the chunk words,\n"
               "64 bits a line, first bit in bit 63. --trace adds one comment line for\n"
               "each group with its qlevel, lagged fullness, line bits U, skip, length,\n"
               "fullness after the group and the coded values.\n\n"
               "--pixel-words prints such a file for slice (--row, --column) of a case.\n"
               "--lane-words prints the descriptor and pixel words that lane --lane of a\n"
               "case sends to its encoder, in order.",
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cases", help="JSON list of cases to generate")
    parser.add_argument("--out", default="tests/cases", help="folder for the generated files")
    parser.add_argument("--slice-words", metavar="FILE", help="encode one slice from FILE")
    parser.add_argument("--bpp", type=int, default=8, help="bits per pixel for --slice-words")
    parser.add_argument("--row", type=int, default=0, help="slice row in the headers")
    parser.add_argument("--column", type=int, default=0, help="slice column in the headers")
    parser.add_argument("--trace", action="store_true", help="print each group's decisions")
    parser.add_argument("--pixel-words", metavar="CASE", help="print a slice's pixel words of CASE")
    parser.add_argument("--lane-words", metavar="CASE", help="print a lane's stream of CASE")
    parser.add_argument("--lane", type=int, default=0, help="lane for --lane-words")
    parser.add_argument("--arithmetic", action="store_true", help="print the throughput figures")
    args = parser.parse_args(argv)

    if not (args.cases or args.slice_words or args.arithmetic):
        parser.print_help()
        return 2
    if (args.pixel_words or args.lane_words) and not args.cases:
        parser.error("--pixel-words and --lane-words need --cases")

    # Print words of one case and stop
    if args.pixel_words:
        frame = find_case(args.cases, args.pixel_words)
        print(generated_note(args.cases))
        print("\n".join(f"{word:08x}" for word in slice_pixels(frame, args.row, args.column)))
        return 0
    if args.lane_words:
        frame = find_case(args.cases, args.lane_words)
        print(generated_note(args.cases))
        print("\n".join(f"{word:08x}" for word in lane_streams(frame)[args.lane]))
        return 0

    if args.arithmetic:
        print_arithmetic()
    if args.slice_words:
        if not BPP_MIN <= args.bpp <= BPP_MAX:
            parser.error(f"bpp must lie from {BPP_MIN} to {BPP_MAX}")
        print_slice(args.slice_words, args.bpp, args.row, args.column, args.trace)
    if args.cases:
        generate_cases(args.cases, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
