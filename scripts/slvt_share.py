#!/usr/bin/env python3
# SLVT share of the cells

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fakeram_\w+$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def fail(message):
    print(f"slvt share: FAIL, {message}", flush=True)
    sys.exit(1)


def roots(names, modules):
    inner = set()
    for name in names:
        inner.update(master for master in modules[name] if master in names)
    return [name for name in names if name not in inner]


def read_verilog(path, modules):
    defined = []
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    current = None
    for line in text.splitlines():
        header = re.match(r"^\s*module\s+(\\\S+|[\w$]+)", line)
        if header:
            current = header.group(1)
            modules[current] = Counter()
            defined.append(current)
            continue
        if re.match(r"^\s*endmodule\b", line):
            current = None
            continue
        found = INSTANCE.match(line)
        if found and current is not None and found.group(1) not in KEYWORDS:
            modules[current][found.group(1)] += 1
    return roots(defined, modules)


def read_def(path, modules):
    design = None
    expected = None
    masters = Counter()
    inside = False
    for line in path.read_text().splitlines():
        if design is None:
            named = re.match(r"^\s*DESIGN\s+(\S+)\s*;", line)
            if named:
                design = named.group(1)
        start = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
        if start:
            expected = int(start.group(1))
            inside = True
            continue
        if inside and re.match(r"^\s*END\s+COMPONENTS", line):
            inside = False
            continue
        if inside and line.lstrip().startswith("-"):
            found = COMPONENT.match(line)
            if not found:
                fail(f"unparsed component in {path}: {line.strip()}")
            masters[found.group(2)] += 1
    if design is None or expected is None:
        fail(f"{path} has no DESIGN or COMPONENTS")
    if sum(masters.values()) != expected:
        fail(f"{path} declares {expected} components and lists {sum(masters.values())}")
    modules[design] = masters
    return [design]


def flatten(module, modules, totals, path, stops=()):
    if module in path:
        fail(f"module {module} instantiates itself")
    for master, count in modules[module].items():
        if master in modules and master not in stops:
            inner = Counter()
            flatten(master, modules, inner, path + [module], stops)
            for leaf, number in inner.items():
                totals[leaf] += number * count
        else:
            totals[master] += count


def classify(totals, levels=()):
    counts = Counter()
    unknown = []
    for master, count in totals.items():
        if PHYSICAL.match(master):
            counts["physical"] += count
        elif MACRO.match(master):
            counts["macros"] += count
        elif master in levels:
            counts["levels"] += count
        elif CELL.match(master):
            counts["cells"] += count
            counts[CELL.match(master).group(1)] += count
        else:
            unknown.append(master)
    return counts, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("netlists", nargs="+", help="Verilog netlists or DEF files, one or more for each level")
    args = parser.parse_args()

    # Read every level
    modules = {}
    levels = []
    for name in args.netlists:
        path = Path(name)
        if not path.is_file():
            fail(f"{name} is missing")
        found = read_def(path, modules) if path.suffix == ".def" else read_verilog(path, modules)
        levels.extend(found)
        print(f"slvt share: read {name}, level {' '.join(found)}", flush=True)
    if args.top not in modules:
        fail(f"no module {args.top} in the netlists")

    # Count each level's own cells
    for level in levels:
        own = Counter()
        flatten(level, modules, own, [], stops=levels)
        counts, unknown = classify(own, levels)
        if unknown:
            fail(f"{level} holds cells of no known kind, or a level without its netlist: {' '.join(sorted(unknown)[:10])}")
        share = 100.0 * counts["SL"] / counts["cells"] if counts["cells"] else 0.0
        print(f"slvt share: {level} own {counts['cells']} cells, {counts['SL']} SLVT ({share:.1f}%), "
              f"{counts['L']} LVT, {counts['R']} RVT, {counts['macros']} SRAMs, {counts['levels']} partitions, "
              f"{counts['physical']} tap and fill cells left out", flush=True)

    # Judge the whole design
    totals = Counter()
    flatten(args.top, modules, totals, [])
    counts, unknown = classify(totals)
    if unknown:
        fail(f"cells of no known kind, or a level without its netlist: {' '.join(sorted(unknown)[:10])}")
    if counts["cells"] == 0:
        fail(f"{args.top} holds no standard cell")
    share = 100.0 * counts["SL"] / counts["cells"]
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"slvt share: {verdict}, {args.top} {counts['SL']} SLVT of {counts['cells']} cells, "
          f"{share:.2f}% against the specification's {args.limit:g}%", flush=True)
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
