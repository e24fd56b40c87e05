#!/usr/bin/env python3
"""Reference model self-test"""

import filecmp
import json
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dsc_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print(f"pass  {name}", flush=True)
    else:
        results["failed"] += 1
        print(f"FAIL  {name} {detail}", flush=True)


# Slice decoder

class DecodeError(Exception):
    pass


class BitReader:
    def __init__(self, words):
        self.bits = 0
        for word in words:
            self.bits = (self.bits << 64) | word
        self.size = 64 * len(words)
        self.position = 0

    def read(self, count):
        if self.position + count > self.size:
            raise DecodeError("read past the end of the chunk")
        self.position += count
        return (self.bits >> (self.size - self.position)) & ((1 << count) - 1)

    def rest(self):
        return self.bits & ((1 << (self.size - self.position)) - 1)


def signed(value, width):
    if width and value >> (width - 1):
        return value - (1 << width)
    return value


def needed_bits(v):
    if v == 0:
        return 0
    n = 1
    while not -(1 << (n - 1)) <= v < (1 << (n - 1)):
        n += 1
    return n


def decode_slice(chunks, bpp):
    """Decode a slice's chunks into reconstructed {Y, Co, Cg} pixels and line lengths."""
    budget = 360 * bpp
    limit = (1023, 2047, 2047)
    start = (512, 1024, 1024)
    image = [[None] * 360 for _ in range(16)]
    fullness = [256, 256, 256]
    previous = [0, 0, 0]
    lengths = []

    for line in range(16):
        reader = BitReader(chunks[line])
        ends = []

        for g in range(120):
            n = line * 120 + g
            q = min(max(fullness[n] >> 5, 0), 10)
            used_before = ends[g - 3] if g >= 3 else 0
            values = [[0, 0, 0] for _ in range(3)]

            # Read the group unless skipped
            if used_before + 429 > budget:
                previous = [0, 0, 0]
            else:
                for k in range(3):
                    ones = 0
                    while reader.read(1):
                        ones += 1
                    width = previous[k] + ones
                    values[k] = [signed(reader.read(width), width) for _ in range(3)]
                    previous[k] = max(needed_bits(v) for v in values[k])
                    if ones and previous[k] != width:
                        raise DecodeError(f"line {line} group {g}: prefix not minimal")
            ends.append(reader.position)
            bits = ends[-1] - (ends[-2] if g else 0)
            fullness.append(max(fullness[-1] + bits - (3 * bpp - 4), 0))

            # Rebuild the three pixels
            for i in range(3):
                x = 3 * g + i
                pixel = []
                for k in range(3):
                    if line == 0 and x == 0:
                        a = b = c = start[k]
                    elif line == 0:
                        a = b = c = image[0][x - 1][k]
                    elif x == 0:
                        a = b = c = image[line - 1][0][k]
                    else:
                        a = image[line][x - 1][k]
                        b = image[line - 1][x][k]
                        c = image[line - 1][x - 1][k]
                    p = sorted((a, b, a + b - c))[1]
                    pixel.append(min(max(p + values[k][i] * (1 << q), 0), limit[k]))
                image[line][x] = tuple(pixel)

        if reader.position > budget:
            raise DecodeError(f"line {line} used {reader.position} bits of {budget}")
        if reader.rest():
            raise DecodeError(f"line {line}: padding is not zero")
        lengths.append(reader.position)
    return [pixel for row in image for pixel in row], lengths


def round_trip(words, bpp):
    """Encode, decode and compare; return a failure text or None."""
    result = model.encode_slice(words, bpp)
    try:
        pixels, lengths = decode_slice(result.chunks, bpp)
    except DecodeError as error:
        return str(error)
    if lengths != result.line_bits:
        return "line lengths differ"
    for i, (decoded, encoded) in enumerate(zip(pixels, result.recon)):
        if decoded != encoded:
            return f"pixel {i} decodes to {decoded}, model has {encoded}"
    return None


# Test images

def image_slice(seed, noise_bits, row=0, column=0):
    frame = model.Frame({"name": "test", "columns": 8, "rows": 16, "base": 0,
                         "stride": 11520, "bpp": 8, "seed": seed,
                         "noise_bits": noise_bits, "rects": []})
    return model.slice_pixels(frame, row, column)


def random_slice(seed):
    generator = random.Random(seed)
    return [generator.getrandbits(30) for _ in range(model.SLICE_PIXELS)]


def case(**fields):
    settings = {"name": "test", "columns": 8, "rows": 4, "base": 0, "stride": 11520,
                "bpp": 8, "seed": 1, "noise_bits": 0, "rects": [], "error_lines": []}
    settings.update(fields)
    return model.Frame(settings)


# Arithmetic and coding tools

def test_arithmetic():
    print("arithmetic", flush=True)
    check("pair pixels 11,520", model.pair_pixels() == 11520)
    check("980 cycles left", model.pair_cycles_left() == 980)
    check("8,832 DSI cycles at 12 bpp", model.dsi_output_cycles(12) == 8832)
    check("11,648 DSI cycles at 16 bpp", model.dsi_output_cycles(16) == 11648)
    check("12 bpp keeps up, 16 falls behind",
          model.dsi_output_cycles(12) <= model.pixel_cycles() < model.dsi_output_cycles(16))
    words = {bpp: model.chunk_words(bpp) for bpp in (6, 8, 10, 12)}
    check("chunk words 34, 45, 57, 68", words == {6: 34, 8: 45, 10: 57, 12: 68}, words)


def test_color():
    print("color conversion", flush=True)
    generator = random.Random(7)
    corners = [(r, g, b) for r in (0, 1023) for g in (0, 1023) for b in (0, 1023)]
    samples = corners + [tuple(generator.randrange(1024) for _ in range(3)) for _ in range(20000)]
    in_range = True
    inverse = True
    for red, green, blue in samples:
        y, co, cg = model.rgb_to_ycocg(red, green, blue)
        in_range &= 0 <= y <= 1023 and 0 <= co <= 2047 and 0 <= cg <= 2047
        t = y - ((cg - 1024) >> 1)
        g2 = cg - 1024 + t
        b2 = t - ((co - 1024) >> 1)
        inverse &= (red, green, blue) == (co - 1024 + b2, g2, b2)
    check("YCoCg ranges", in_range)
    check("YCoCg conversion is invertible", inverse)
    check("black is (0, 1024, 1024)", model.rgb_to_ycocg(0, 0, 0) == (0, 1024, 1024))


def test_coding_tools():
    print("coding tools", flush=True)
    check("bits needed match the definition",
          all(model.value_bits(v) == needed_bits(v) for v in range(-5000, 5000)))
    check("quantize rounds half away from zero",
          [model.quantize(e, 2) for e in (5, 6, -6, -1, 1, 2)] == [1, 2, -2, 0, 0, 1])
    check("quantize at q 0 is exact", model.quantize(-2047, 0) == -2047)
    check("reconstruction clamps", model.reconstruct(1000, 3, 4, 0) == 1023
          and model.reconstruct(10, -1, 5, 1) == 0)
    check("median", [model.median(*v) for v in ((1, 2, 3), (3, 1, 2), (5, 5, 0))] == [2, 2, 5])

    # Build the longest group from the widest residuals
    _, worst, _ = model.group_code(([-1024] * 3, [-2048] * 3, [2047] * 3), [0, 0, 0])
    check("longest group code is 143 bits", worst == model.WORST_GROUP_BITS == 143, worst)
    code, length, reqs = model.group_code(([0, 1, -1], [0, 0, 0], [3, 0, 0]), [0, 1, 0])
    check("group code of a small group",
          (code, length, reqs) == (int("110000111" "0000" "1110011000000", 2), 26, [2, 0, 3]),
          f"{code:b} {length} {reqs}")

    header = model.packet_header(0x12, 0x7, 0xF, 10)
    check("packet header fields", header == 0xD512_7F0A_0000_01C2, f"{header:016x}")
    check("descriptor word", model.descriptor_word(200, 5, 1) == 0xEC85_0000)


# Slice selection

def test_selection():
    print("slice selection", flush=True)
    frame = case(rects=[[0, 0, 0, 0]])
    check("one pixel touches one slice", model.touched_slices(frame) == [(0, 0)])

    frame = case(rects=[[359, 15, 360, 16]])
    check("corner rectangle touches four slices",
          model.touched_slices(frame) == [(0, 0), (0, 1), (1, 0), (1, 1)])

    frame = case(columns=2, rows=2, rects=[[700, 20, 4095, 4095]])
    check("clipped to the frame", model.touched_slices(frame) == [(1, 1)])

    frame = case(columns=2, rows=2, rects=[[720, 0, 800, 10], [0, 32, 10, 40]])
    check("wholly outside is empty", model.touched_slices(frame) == [])

    frame = case(rects=[[10, 0, 9, 5], [0, 6, 5, 5]])
    check("x0 > x1 or y0 > y1 is empty", model.touched_slices(frame) == [])

    frame = case(rects=[[0, 0, 10, 10]], disabled_rects=[[1000, 20, 1100, 30]])
    check("disabled rectangle touches nothing", model.touched_slices(frame) == [(0, 0)])

    frame = case(rects=[[2000, 40, 2100, 47], [0, 0, 400, 5], [100, 2, 380, 3]])
    slices = model.touched_slices(frame)
    check("raster order, overlaps once", slices == [(0, 0), (0, 1), (2, 5)], slices)
    pairs = model.slice_pairs(slices)
    check("odd last slice pairs alone",
          pairs == [(0, (0, 0), (0, 1)), (1, (2, 5), None)], pairs)

    slices = [(r, c) for r in range(2) for c in range(8)]
    lanes = [lane for lane, _, _ in model.slice_pairs(slices)]
    check("pairs go to lanes in turn", lanes == [0, 1, 2, 3, 0, 1, 2, 3])

    frame = case(rects=[[0, 0, 719, 15]])
    streams = model.lane_streams(frame)
    check("lane stream layout",
          streams[0][:4] == [0xE000_0000, 0xE001_0000,
                             frame.pixel(0, 0), frame.pixel(360, 0)]
          and len(streams[0]) == 2 + 2 * model.SLICE_PIXELS and not streams[1])

    frame = case(bpp=8, error_lines=[17])
    words = model.slice_pixels(frame, 1, 2)
    check("error line reads as zero pixels",
          words[360:720] == [0] * 360 and words[0] == frame.pixel(720, 16) != 0)

    frame = case(base=0x1000, stride=11520, seed=3, noise_bits=5)
    address = model.line_address(frame, 2, 3, 5) + 4 * 7
    check("memory word at a line address",
          frame.memory_word(address) == model.image_word(3 * 360 + 7, 37, 3, 5))


def test_refusal():
    print("settings check", flush=True)
    check("valid settings", case().valid())
    for name, fields in (("bpp 5", {"bpp": 5}), ("bpp 13", {"bpp": 13}),
                         ("no columns", {"columns": 0}), ("nine columns", {"columns": 9}),
                         ("no rows", {"rows": 0}), ("256 rows", {"rows": 256}),
                         ("unaligned base", {"base": 8}), ("unaligned stride", {"stride": 11528}),
                         ("short stride", {"stride": 1440 * 8 - 16})):
        check(f"refuses {name}", not case(**fields).valid())


# Round trips

def test_round_trips():
    print("round trips through the decoder", flush=True)
    images = [
        ("smooth", image_slice(1, 0)),
        ("noise 3", image_slice(2, 3, 1, 2)),
        ("noise 10", image_slice(5, 10)),
        ("random", random_slice(11)),
        ("zero", [0] * model.SLICE_PIXELS),
    ]
    for name, words in images:
        for bpp in range(model.BPP_MIN, model.BPP_MAX + 1):
            failure = round_trip(words, bpp)
            check(f"{name} at {bpp} bpp", failure is None, failure)


def test_corrupted_chunk():
    print("corrupted chunk, the decoder must fail", flush=True)
    words = image_slice(2, 3)
    result = model.encode_slice(words, 8)
    result.chunks[0][0] ^= 1 << 60
    try:
        pixels, _ = decode_slice(result.chunks, 8)
        failure = None if pixels == result.recon else "reconstructed pixels differ"
    except DecodeError as error:
        failure = str(error)
    print(f"      decoder reports: {failure}")
    check("corrupted chunk is caught", failure is not None)


# Generated case files

def test_case_files():
    print("generated case files", flush=True)
    cases = os.path.join(CASES, "cases.json")
    with tempfile.TemporaryDirectory() as folder:
        model.generate_cases(cases, folder)
        names = sorted(name for name in os.listdir(folder) if name.endswith(".hex"))
        for name in names:
            committed = os.path.join(CASES, name)
            same = os.path.exists(committed) and filecmp.cmp(committed, os.path.join(folder, name),
                                                             shallow=False)
            check(f"{name} is up to date", same)

    # Cross-check the smoke case against its files
    words = read_hex(os.path.join(CASES, "smoke.exp.hex"))
    records = [words[i:i + model.RECORD_WORDS] for i in range(0, len(words), model.RECORD_WORDS)]
    check("smoke has 32 records", len(records) == 32)
    decoded = True
    for i in range(2):
        chunks = [records[i * 16 + line][1:1 + model.chunk_words(8)] for line in range(16)]
        headers = [records[i * 16 + line][0] for line in range(16)]
        decoded &= headers == [model.packet_header(0, i, line, 8) for line in range(16)]
        decoded &= all(not any(r[1 + model.chunk_words(8):]) for r in records)
        try:
            decode_slice(chunks, 8)
        except DecodeError:
            decoded = False
    check("smoke records decode", decoded)


def read_hex(path):
    with open(path) as f:
        return [int(text.split("//")[0], 16) for text in f if text.split("//")[0].strip()]


def test_case_layout():
    print("case file layout", flush=True)
    cases = [
        {"name": "odd", "columns": 3, "rows": 2, "base": 0x10_0000_0000, "stride": 4352, "bpp": 6,
         "seed": 9, "noise_bits": 2, "rects": [[400, 20, 1000, 20], [10, 10, 10, 10]],
         "disabled_rects": [[0, 16, 100, 31]], "error_lines": [20, 3]},
        {"name": "refused", "columns": 9, "rows": 1, "base": 0, "stride": 12960, "bpp": 8,
         "seed": 1, "noise_bits": 0, "rects": [[0, 0, 10, 10]], "error_lines": []},
    ]
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "cases.json")
        with open(path, "w") as f:
            json.dump(cases, f)
        model.generate_cases(path, folder)
        config = read_hex(os.path.join(folder, "odd.cfg.hex"))
        expected = read_hex(os.path.join(folder, "odd.exp.hex"))
        index = read_hex(os.path.join(folder, "odd.idx.hex"))
        refused = read_hex(os.path.join(folder, "refused.cfg.hex"))
        refused_packets = read_hex(os.path.join(folder, "refused.exp.hex"))

    check("configuration is 52 words", len(config) == len(refused) == 52)
    check("base, stride, geometry, bpp, enables",
          config[:6] == [0, 0x10, 4352, 0x0203, 6, 0b11], config[:6])
    check("rectangle registers",
          config[6:12] == [400 | 1000 << 16, 20 | 20 << 16, 10 | 10 << 16, 10 | 10 << 16,
                           100 << 16, 16 | 31 << 16] and not any(config[12:38]))
    check("seed, noise and error lines",
          config[38:49] == [9, 2, 2, 3, 20] + [0xFFFFFFFF] * 6, config[38:49])
    check("slices, packets, refused", config[49:] == [3, 48, 0], config[49:])
    check("slice index", index == [0] + [0xFFFF] * 8 + [1, 2] + [0xFFFF] * 5, index)
    check("expected records", len(expected) == 3 * 16 * model.RECORD_WORDS)
    header = expected[(2 * 16 + 4) * model.RECORD_WORDS]
    check("record of slice 2 line 4", header == model.packet_header(1, 2, 4, 6), f"{header:016x}")
    check("refused case has no packets", refused[49:] == [0, 0, 1] and not refused_packets)


def main():
    test_arithmetic()
    test_color()
    test_coding_tools()
    test_selection()
    test_refusal()
    test_round_trips()
    test_corrupted_chunk()
    test_case_files()
    test_case_layout()
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
