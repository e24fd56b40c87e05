#!/usr/bin/env python3
"""Extraction comparison by layer"""

import argparse
import gzip
import re
import sys

import numpy


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def unescape(name):
    return name.replace("\\", "")


def read_lef_vias(path):
    """Cut layer of each fixed via in a technology LEF"""
    layers = {}
    cuts = set()
    via = None
    with open_text(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and words[1:2] == ["CUT"]:
                cuts.add(layer)
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                layers[via] = []
            elif via is not None and words[0] == "LAYER":
                layers[via].append(words[1].rstrip(";"))
            elif via is not None and words[0] == "END" and words[1:2] == [via]:
                via = None
    return {name: _via_layers(name, found, cuts) for name, found in layers.items()}


def _via_layers(name, found, cuts):
    cut = [layer for layer in found if layer in cuts]
    metals = [layer for layer in found if layer not in cuts]
    if len(cut) != 1 or len(metals) != 2:
        raise ValueError(f"via {name}: layers {found} are not two metals and one cut")
    return (cut[0], metals[0], metals[1], 1)


def parse_def_vias(text, cuts):
    """Cut layer, metals and cut count of each via in a DEF's VIAS section"""
    vias = {}
    for entry in text.split(";"):
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        if "+ LAYERS" in " ".join(words):
            at = words.index("LAYERS")
            bottom, cut, top = words[at + 1:at + 4]
            rows, columns = 1, 1
            if "ROWCOL" in words:
                at = words.index("ROWCOL")
                rows, columns = int(words[at + 1]), int(words[at + 2])
            vias[name] = (cut, bottom, top, rows * columns)
        else:
            found = [words[i + 1] for i, word in enumerate(words) if word == "RECT"]
            cut_shapes = [layer for layer in found if layer in cuts]
            metals = sorted({layer for layer in found if layer not in cuts})
            if len(set(cut_shapes)) != 1 or len(metals) != 2:
                raise ValueError(f"DEF via {name}: layers {found} are not two metals and one cut")
            vias[name] = (cut_shapes[0], metals[0], metals[1], len(cut_shapes))
    return vias


def parse_def_wires(path, lef_vias, metals):
    """Wire length per metal layer (um) and vias per cut layer of every net with wires"""
    with open_text(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = 1.0 / int(units.group(1))
    cuts = {entry[0] for entry in lef_vias.values()}
    vias = dict(lef_vias)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        vias.update(parse_def_vias(section.group(1), cuts))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no NETS section")
    nets = {}
    for entry in re.split(r";\s*\n", section.group(1)):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            raise ValueError(f"{path}: unparsed net entry {entry[:80]!r}")
        name = unescape(entry.split()[1])
        lengths = dict.fromkeys(metals, 0.0)
        counts = {}
        for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\bNEW\s", entry)[1:]:
            statement = re.split(r"\s\+ ", statement)[0]
            _parse_route(statement, name, lengths, counts, vias, metals, scale)
        if any(lengths.values()) or counts:
            nets[name] = (lengths, counts)
    return nets


def _parse_route(statement, net, lengths, counts, vias, metals, scale):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    layer = words[0]
    if layer not in metals:
        raise ValueError(f"net {net}: route on unknown layer {layer}")
    at = 1
    last = None
    while at < len(words):
        word = words[at]
        if word in ("TAPER", "VIRTUAL"):
            at += 1
        elif word in ("TAPERRULE", "STYLE", "MASK"):
            at += 2
        elif word == "RECT":
            at += 7
        elif word == "(":
            end = words.index(")", at)
            x, y = words[at + 1], words[at + 2]
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) * scale
            last = (x, y)
            at = end + 1
        elif word in vias:
            cut, bottom, top, count = vias[word]
            key = (cut, count)
            counts[key] = counts.get(key, 0) + 1
            layer = top if layer == bottom else bottom
            at += 1
            if at < len(words) and words[at] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                at += 1
        else:
            raise ValueError(f"net {net}: unparsed word {word!r} in {statement[:80]!r}")


def read_spef(path):
    """Total capacitance (pF), grounded and coupled parts, and summed resistance (ohm) of each net"""
    names = {}
    nets = {}
    section = "header"
    net = None
    c_scale = {"PF": 1.0, "FF": 1e-3}
    r_scale = {"OHM": 1.0, "KOHM": 1e3}
    c_unit = r_unit = 1.0
    with open_text(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            key = words[0]
            if key == "*C_UNIT":
                c_unit = float(words[1]) * c_scale[words[2].upper()]
            elif key == "*R_UNIT":
                r_unit = float(words[1]) * r_scale[words[2].upper()]
            elif key in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = key[1:].lower()
            elif key == "*D_NET":
                name = unescape(names.get(words[1], words[1]))
                net = nets[name] = {"total": float(words[2]) * c_unit, "ground": 0.0, "coupled": 0.0, "res": 0.0}
                section = "net"
            elif key == "*END":
                section = "between"
            elif section == "header" and key.startswith("*"):
                continue
            elif section == "name_map" and len(words) == 2:
                names[key] = words[1]
            elif section == "ports" or (section == "conn" and key in ("*I", "*P")):
                continue
            elif section == "cap" and len(words) == 3:
                net["ground"] += float(words[2]) * c_unit
            elif section == "cap" and len(words) == 4:
                net["coupled"] += float(words[3]) * c_unit
            elif section == "res" and len(words) == 4:
                net["res"] += float(words[3]) * r_unit
            else:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not nets:
        raise ValueError(f"{path}: no nets")
    return nets


def fit(columns, wires, spef, quantity):
    """Least-squares value per column from nets present in both the DEF and the SPEF"""
    names = sorted(set(wires) & set(spef))
    rows = numpy.array([[wires[name][column] for column in columns] for name in names])
    target = numpy.array([spef[name][quantity] for name in names])
    used = rows.any(axis=0)
    values = numpy.zeros(len(columns))
    values[used], *_ = numpy.linalg.lstsq(rows[:, used], target, rcond=None)
    residual = target - rows @ values
    spread = float(numpy.sqrt(numpy.mean(residual ** 2)) / max(numpy.mean(numpy.abs(target)), 1e-30))
    return values, rows.sum(axis=0), spread, len(names)


def main():
    parser = argparse.ArgumentParser(description="Compare two extractions of one routed level layer by layer")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that both extractions read")
    parser.add_argument("--spef", action="append", required=True, metavar="LABEL=FILE",
                        help="an extraction to compare; give two or more")
    parser.add_argument("--level", default="", help="name printed with the figures")
    parser.add_argument("--limit", type=float, default=None,
                        help="fail when a total C or R of the first SPEF differs from the last by more (percent)")
    args = parser.parse_args()
    if len(args.spef) < 2:
        parser.error("give at least two --spef")

    metals = [f"M{index}" for index in range(1, 10)] + ["Pad"]
    lef_vias = read_lef_vias(args.lef)
    print(f"extraction compare: {len(lef_vias)} vias from {args.lef}", flush=True)
    nets = parse_def_wires(args.def_file, lef_vias, metals)
    print(f"extraction compare: {len(nets)} nets with wires in {args.def_file}", flush=True)

    via_keys = sorted({key for _, counts in nets.values() for key in counts})
    cut_layers = sorted({key[0] for key in via_keys})
    used_metals = [metal for metal in metals if any(lengths[metal] for lengths, _ in nets.values())]
    columns = used_metals + cut_layers
    wires = {}
    for name, (lengths, counts) in nets.items():
        row = {metal: lengths[metal] for metal in used_metals}
        for cut in cut_layers:
            row[cut] = 0.0
        for (cut, cut_count), number in counts.items():
            row[cut] += number
        wires[name] = row

    # Count a via of several cuts as its share of one cut for R, since its cuts stand in parallel
    resistance_wires = {}
    for name, (lengths, counts) in nets.items():
        row = dict(wires[name])
        for cut in cut_layers:
            row[cut] = 0.0
        for (cut, cut_count), number in counts.items():
            row[cut] += number / cut_count
        resistance_wires[name] = row

    # Fit C with one figure for all vias, since by cut layer the via counts follow the lengths too closely
    capacitance_columns = used_metals + ["vias"]
    capacitance_wires = {}
    for name, row in wires.items():
        capacitance_wires[name] = {metal: row[metal] for metal in used_metals}
        capacitance_wires[name]["vias"] = sum(row[cut] for cut in cut_layers)

    # Read and fit each extraction
    results = []
    for item in args.spef:
        label, _, path = item.partition("=")
        if not path:
            parser.error(f"--spef {item}: give LABEL=FILE")
        spef = read_spef(path)
        missing = len(set(wires) - set(spef))
        extra = len(set(spef) - set(wires))
        print(f"extraction compare: {label}: {len(spef)} nets in {path}, {missing} wired nets absent, "
              f"{extra} without wires", flush=True)
        if missing:
            raise ValueError(f"{path}: {missing} nets with wires in the DEF are not extracted")
        capacitance, capacitance_amount, c_spread, fitted = fit(capacitance_columns, capacitance_wires, spef, "total")
        resistance, resistance_amount, r_spread, _ = fit(columns, resistance_wires, spef, "res")
        totals = {quantity: sum(net[quantity] for net in spef.values())
                  for quantity in ("total", "ground", "coupled", "res")}
        results.append({"label": label, "c": dict(zip(capacitance_columns, capacitance)),
                        "r": dict(zip(columns, resistance)), "totals": totals,
                        "c_spread": c_spread, "r_spread": r_spread, "fitted": fitted})
    amounts = dict(zip(columns, resistance_amount))
    amounts["vias"] = capacitance_amount[-1]

    # Print C and R by layer
    level = f"{args.level} " if args.level else ""
    first, last = results[0], results[-1]
    print()
    print(f"{level}by layer: length in um or vias, C in fF/um or fF per via, R in ohm/um or ohm per cut")
    header = f"{'layer':<6} {'amount':>10}"
    for result in results:
        header += f" {'C ' + result['label']:>14} {'R ' + result['label']:>14}"
    print(header + f" {'C ratio':>8} {'R ratio':>8}")
    for column in used_metals + cut_layers + ["vias"]:
        line = f"{column:<6} {amounts[column]:>10.1f}"
        for result in results:
            c = f"{result['c'][column] * 1e3:.5f}" if column in result["c"] else "-"
            r = f"{result['r'][column]:.4f}" if column in result["r"] else "-"
            line += f" {c:>14} {r:>14}"
        ratios = []
        for quantity in ("c", "r"):
            if column in first[quantity] and last[quantity][column]:
                ratios.append(f"{first[quantity][column] / last[quantity][column]:.3f}")
            else:
                ratios.append("-")
        print(line + f" {ratios[0]:>8} {ratios[1]:>8}")

    # Print the totals
    print()
    print(f"{level}totals: C in pF (grounded, coupled), R in kohm, spread of the fit per net")
    for result in results:
        totals = result["totals"]
        print(f"{result['label']:<12} C {totals['total']:9.4f} ({totals['ground']:.4f}, {totals['coupled']:.4f})"
              f"  R {totals['res'] / 1e3:10.2f}  spread C {result['c_spread']:.1%} R {result['r_spread']:.1%}"
              f" over {result['fitted']} nets")
    c_difference = 100.0 * (first["totals"]["total"] / last["totals"]["total"] - 1.0)
    r_difference = 100.0 * (first["totals"]["res"] / last["totals"]["res"] - 1.0)
    print(f"{level}{first['label']} against {last['label']}: C {c_difference:+.2f}%, R {r_difference:+.2f}%")
    if args.limit is not None:
        if max(abs(c_difference), abs(r_difference)) > args.limit:
            print(f"extraction compare: {level}FAIL, a total differs by more than {args.limit}%")
            return 1
        print(f"extraction compare: {level}PASS, both totals within {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
