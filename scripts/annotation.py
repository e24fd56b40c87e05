#!/usr/bin/env python3
# Delays for the annotated netlist runs

import re
from pathlib import Path

SRAM = re.compile(r"^fakeram_256x(64|128)$")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]+)"\)')
INSTANCE = re.compile(r"^\s*\(INSTANCE\s*([^)]*)\)")
WIRE = re.compile(r"^(\s*)\(INTERCONNECT (\S+) (\S+) (\([^()]*\))(?: (\([^()]*\)))?\)\s*$")
CHECK = re.compile(r"^\s*\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD|SKEW|NOCHANGE) ")
ANNOTATION = re.compile(
    r"annotation: (?P<file>\S+) on (?P<scope>\S+) \((?P<triplet>\w+)\): cells (?P<cells>\d+) of (?P<cells_all>\d+) "
    r"with (?P<mismatch>\d+) of another type, paths (?P<paths>\d+) of (?P<paths_all>\d+), "
    r"wires (?P<wires>\d+) of (?P<wires_all>\d+) with (?P<unresolved>\d+) unresolved, "
    r"checks (?P<checks>\d+) of (?P<checks_all>\d+), skipped (?P<skipped>\d+), parse errors (?P<errors>\d+)")
VIOLATIONS = re.compile(r"timing checks: (\d+) violations on (\d+) instances")

# Resolution of the runs, whose benches count in ps; a wire under half of it rounds to nothing
RESOLUTION_PS = 1.0


# Split a pin into its instance and its own name at the last divider that no backslash escapes
def split_pin(pin):
    parts = re.split(r"(?<!\\)/", pin)
    return ("/".join(parts[:-1]), parts[-1]) if len(parts) > 1 else ("", pin)


# Read the minimum and maximum of an SDF triple, with the typical left empty
def triple(text):
    values = text.strip("()").split(":")
    if len(values) != 3:
        return None
    return [float(value) if value else None for value in values]


def write_triple(values):
    return "(" + ":".join("" if value is None else f"{value:.3f}" for value in values) + ")"


# Rewrite a wire with a delay added to both its triples, which the file may give as one
def longer_wire(indent, start, load, rise, fall, extra_rise, extra_fall):
    def add(text, extra):
        return write_triple([None if a is None else a + (b or 0.0) for a, b in zip(triple(text), extra)])
    if fall is None and extra_rise == extra_fall:
        return f"{indent}(INTERCONNECT {start} {load} {add(rise, extra_rise)})\n"
    delays = add(rise, extra_rise) + " " + add(fall or rise, extra_fall)
    return f"{indent}(INTERCONNECT {start} {load} {delays})\n"


# Clock-to-output delay of each SRAM's Liberty view in ps, the latest or the earliest of its table, derated
def sram_clock_to_output(platform, masters, derate, late):
    delays = {}
    for master in masters:
        path = Path(platform) / "lib" / "NLDM" / f"{master}.lib"
        if not path.is_file():
            raise ValueError(f"no Liberty view {path}")
        text = path.read_text()
        output = re.search(r"bus\s*\(\s*rd_out\s*\)\s*\{(.*?)\n    \}", text, re.S)
        if not output or 'related_pin : "clk"' not in output.group(1):
            raise ValueError(f"no clock-to-output arc of rd_out in {path}")
        values = []
        for kind in ("cell_rise", "cell_fall"):
            table = re.search(kind + r"\s*\([^)]*\)\s*\{.*?values\s*\((.*?)\)\s*\n", output.group(1), re.S)
            if not table:
                raise ValueError(f"no {kind} table of rd_out in {path}")
            values += [float(value) for value in re.findall(r"[-\d.]+", table.group(1))]
        unit = re.search(r'time_unit\s*:\s*"1(ns|ps)"', text)
        if not unit:
            raise ValueError(f"no time unit in {path}")
        scale = 1000.0 if unit.group(1) == "ns" else 1.0
        delays[master] = (max(values) if late else min(values)) * scale * derate
    return delays


# Count what the simulator should leave out of one SDF file
def census(path, partitions, triplet):
    index = 0 if triplet == "min" else 2
    counts = dict(cells=0, paths=0, wires=0, checks=0, sram_cells=0, sram_paths=0, sram_checks=0,
                  into_srams=0, into_partitions=0, faint_ports=0)
    srams = set()
    celltype = None
    in_checks = False
    wires = []
    with open(path) as sdf:
        for line in sdf:
            found = CELLTYPE.match(line)
            if found:
                celltype = found.group(1)
                continue
            found = INSTANCE.match(line)
            if found:
                counts["cells"] += 1
                if found.group(1).strip():
                    if SRAM.match(celltype or ""):
                        counts["sram_cells"] += 1
                        srams.add(found.group(1).strip())
                continue
            if "(TIMINGCHECK" in line:
                in_checks = True
                continue
            if line.startswith(" (CELL"):
                in_checks = False
                continue
            sram = bool(SRAM.match(celltype or ""))
            if "(IOPATH " in line:
                counts["paths"] += 1
                counts["sram_paths"] += sram
            elif in_checks and CHECK.match(line):
                counts["checks"] += 1
                counts["sram_checks"] += sram
            else:
                found = WIRE.match(line)
                if found:
                    counts["wires"] += 1
                    wires.append(found.groups()[1:])
    for source, load, rise, fall in wires:
        instance, _ = split_pin(load)
        if instance in srams:
            counts["into_srams"] += 1
        elif instance in partitions:
            counts["into_partitions"] += 1
        elif not instance:
            values = [triple(rise)] + ([triple(fall)] if fall else [])
            if all(value and value[index] is not None and abs(value[index]) < RESOLUTION_PS / 2 for value in values):
                counts["faint_ports"] += 1
    return counts


# Top wires into each partition pin, as instance, port and the two triples
def wires_into(path, partitions):
    found_wires = {}
    with open(path) as sdf:
        for line in sdf:
            found = WIRE.match(line)
            if not found:
                continue
            _, _, load, rise, fall = found.groups()
            instance, port = split_pin(load)
            if instance in partitions:
                found_wires.setdefault(instance, {})[port] = (triple(rise), triple(fall or rise))
    return found_wires


# Add each top wire into a partition port to the partition's wires from that port, in a copy for one instance
def fold(source, target, top_wires):
    folded = set()
    with open(source) as sdf, open(target, "w") as copy:
        for line in sdf:
            found = WIRE.match(line)
            if found:
                indent, start, load, rise, fall = found.groups()
                if not split_pin(start)[0] and start in top_wires:
                    line = longer_wire(indent, start, load, rise, fall, *top_wires[start])
                    folded.add(start)
            copy.write(line)
    return folded


# Instances of the given masters in the top module, by name
def instances_of(netlists, top, masters):
    found = {}
    for path in netlists:
        current = None
        for line in Path(path).read_text().splitlines():
            header = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
            if header:
                current = header.group(1)
            elif re.match(r"^\s*endmodule\b", line):
                current = None
            elif current == top:
                instance = re.match(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
                if instance and instance.group(1) in masters:
                    found[instance.group(2)] = instance.group(1)
    return found


# Write the scope list for a run: the top's file, and for each partition instance a copy with the top's wires
# into its ports folded in, since the simulator applies no top wire that ends at a partition's port.
def prepare(level_sdfs, top, scope, netlists, work, triplet):
    partitions = instances_of(netlists, top, set(level_sdfs) - {top})
    for path in level_sdfs.values():
        if not Path(path).is_file():
            raise ValueError(f"{path} is missing")
    lines = [f"{scope} {level_sdfs[top]}"]
    expected = {level_sdfs[top]: census(level_sdfs[top], set(partitions), triplet)}
    top_wires = wires_into(level_sdfs[top], set(partitions))
    notes = []
    for name, master in sorted(partitions.items()):
        copy = Path(work) / f"{name}_{Path(level_sdfs[master]).name}"
        ports = top_wires.get(name, {})
        folded = fold(level_sdfs[master], copy, ports)
        notes.append(f"{name}: {len(folded)} of the top's {len(ports)} wires into its ports folded into {copy}")
        lines.append(f"{scope}.{name} {copy}")
        expected[str(copy)] = census(copy, set(), triplet)
    (Path(work) / "sdf_scopes.txt").write_text("".join(line + "\n" for line in lines))
    return expected, notes


# Compare the simulator's annotation with what each file should give, and return the misses
def judge_annotation(summaries, expected):
    misses = []
    seen = {}
    for line in summaries:
        found = ANNOTATION.search(line)
        if found:
            seen[found.group("file")] = {key: int(value) if value.isdigit() else value
                                         for key, value in found.groupdict().items()}
    for path, want in expected.items():
        got = seen.get(path)
        if got is None:
            misses.append(f"no annotation reported for {path}")
            continue
        left_wires = got["wires_all"] - got["wires"] - got["unresolved"]
        pairs = [
            ("cells", got["cells_all"], want["cells"]),
            ("paths", got["paths_all"], want["paths"]),
            ("wires", got["wires_all"], want["wires"]),
            ("checks", got["checks_all"], want["checks"]),
            ("cells applied", got["cells"], want["cells"] - want["sram_cells"]),
            ("cells of another type", got["mismatch"], 0),
            ("paths applied", got["paths"], want["paths"] - want["sram_paths"]),
            ("checks applied", got["checks"], want["checks"] - want["sram_checks"]),
            ("wires unresolved", got["unresolved"], want["into_srams"] + want["into_partitions"]),
            ("skipped", got["skipped"], 0),
            ("parse errors", got["errors"], 0),
        ]
        for name, value, target in pairs:
            if value != target:
                misses.append(f"{path}: {name} {value}, expected {target}")
        if not 0 <= left_wires <= want["faint_ports"]:
            misses.append(f"{path}: {left_wires} wires left out, of which only {want['faint_ports']} "
                          f"are port wires under half the resolution")
    return misses


# Read the count of timing-check violations, with the first few as lines to show
def judge_checks(lines, table, shown=5):
    counts = [VIOLATIONS.search(line) for line in lines]
    counts = [found for found in counts if found]
    if len(counts) != 1:
        return [f"{len(counts)} counts of timing-check violations reported, not one"], []
    violations = int(counts[0].group(1))
    if not violations:
        return [], []
    misses = [f"{violations} timing-check violations on {counts[0].group(2)} instances, listed in {table}"]
    rows = Path(table).read_text().splitlines()[1:] if Path(table).is_file() else []
    details = []
    for row in rows[:shown]:
        fields = row.split("\t")
        details.append(f"{fields[3]} at {fields[1]} ({fields[2]}) at {fields[0]} ps, "
                       f"limit {fields[6]} ps, short by {fields[7]} ps")
    return misses, details
