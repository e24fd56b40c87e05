#!/usr/bin/env python3
"""Tables of the integration guide."""

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

MODES = ("func", "mbist", "shift", "capture")

# Port groups of each partition, timed in the mode where they carry traffic
PARTITION_GROUPS = {
    "dsc_enc": ["clk", "rst_n", "config_*", "pixel_*", "drain_*", "scan_*", "mbist_*"],
    "dsc_fetch": ["clk", "rst_n", "por_n", "config_*", "status_*", "pixel_*", "m_axi_*", "scan_*", "mbist_*"],
}
GROUP_MODES = {"scan_*": "shift", "mbist_*": "mbist"}

# SRAMs' fixed power in each grade's limits, which the logic power leaves out
SRAM_FIXED_MW = {
    "850MHZ": {"dsc_enc": 16.0, "dsc_fetch": 10.0, "dsc_top": 80.0},
    "1GHZ": {"dsc_enc": 18.82, "dsc_fetch": 11.76, "dsc_top": 94.1},
}

# Each grade's suffix of the sign-off runs, and of the guide's table names
GRADE_SUFFIX = {"850MHZ": "", "1GHZ": "_1ghz"}
GRADE_TABLES = {"850MHZ": "", "1GHZ": " at 1 GHz"}
POWER_LEVELS = [("dsc_enc", "encoder, one copy"), ("dsc_fetch", "fetch"), ("dsc_top", "block, all levels")]
INSTANCES = {"dsc_enc": "u_enc", "dsc_fetch": "u_fetch"}

# The specification's insertion budget inside a partition, to its flops and SRAMs, at SS
CLOCK_BUDGET_INSIDE = 300.0

# Port groups of the top, in the order of the interface
TOP_GROUPS = [
    ("m_axi_*", "AXI4 read master"),
    ("s_axil_*", "AXI4-Lite register port"),
    ("irq", "interrupt"),
    ("reg_clk_phase", "register clock phase"),
    ("dsi_*", "DSI stream"),
    ("scan_mode scan_en scan_in scan_out mbist_*", "test port"),
    ("test_rst_n", "test controller reset"),
    ("clk", "core clock"),
    ("scan_clk", "test clock"),
    ("por_n rst_n reg_rst_n", "resets"),
]

DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{([^}]+)\}\]")
PERIOD = re.compile(r"^create_clock -name (\S+) -period (\S+)")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -setup (\S+) (\S+)")


def fail(message):
    print(f"integration tables: FAIL, {message}")
    sys.exit(1)


def read(path):
    if not path.exists():
        fail(f"{path} is missing")
    return path.read_text()


def table(header, rows):
    """A reStructuredText simple table."""
    cells = [list(header)] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def ps(value):
    return "none" if value is None else f"{value:.1f}"


def sdc_delays(path):
    """{port: (direction, clock, max delay)}, and the period and setup uncertainty of each clock."""
    delays, periods, uncertainties = {}, {}, {}
    for line in read(path).splitlines():
        if match := DELAY.match(line):
            direction, value, clock, side, port = match.groups()
            if side == "max":
                delays[port] = (direction, clock, float(value))
        elif match := PERIOD.match(line):
            periods[match.group(1)] = float(match.group(2))
        elif match := UNCERTAINTY.match(line):
            uncertainties[match.group(2)] = float(match.group(1))
    return delays, periods, uncertainties


def matches(port, patterns):
    base = port.split("[")[0]
    return any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns.split())


def lef_pins(path):
    """{pin: (edge, layer)} from an abstract's signal pins."""
    text = read(path)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if "USE SIGNAL" not in body and "USE CLOCK" not in body:
            continue
        layer = re.search(r"LAYER (\S+) ;", body).group(1)
        x1, y1, x2, y2 = (float(value) for value in re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body).groups())
        edge = "west" if x1 <= 0 else "east" if x2 >= width else "south" if y1 <= 0 else "north" if y2 >= height else "inside"
        pins[name] = (edge, layer)
    return pins


def flat_lines(path, kind):
    return [line.split() for line in read(path).splitlines() if line.startswith(kind + " ")]


def insertion(path):
    """{clock: {"flops": [ps], "srams": [ps]}} from an insertion-delay report."""
    found = {}
    for line in read(path).splitlines():
        if line.startswith("#"):
            continue
        clock, value, pin = line.split()
        kind = "srams" if pin.endswith("/clk") else "divider" if pin.startswith("u_clocks.divider") else "flops"
        found.setdefault(clock, {"flops": [], "srams": [], "divider": []})[kind].append(float(value))
    return found


def span(values):
    if not values:
        return "none"
    if min(values) == max(values):
        return f"{values[0]:.1f}"
    return f"{min(values):.1f} to {max(values):.1f}"


def insertion_table(flat, report):
    figures = report["figures"]
    rows = []
    for clock in ("clk", "reg_clk"):
        for corner, name in (("SS", "slow"), ("FF", "fast"), ("TT", None)):
            mean = figures.get(f"clock_arrival_{clock}_func_{corner}_ns")
            mean = "none" if mean is None else f"{mean * 1000:.1f}"
            if name is None:
                rows.append((clock, corner, "not run", "not run", "not run", mean))
                continue
            pins = insertion(flat / f"insertion_delay_{name}.txt").get(clock)
            if pins is None:
                fail(f"no {clock} pins in the insertion-delay report at {name}")
            rows.append((clock, corner, span(pins["flops"]), span(pins["srams"]), span(pins["divider"]), mean))
    return table(("Clock", "Corner", "Flops (ps)", "SRAMs (ps)", "Divider flop (ps)", "Mean at top registers (ps)"), rows)


def top_ports_table(handoff, constraints):
    pins = lef_pins(handoff / "dsc_top.lef")
    delays, _, _ = sdc_delays(constraints / "dsc_top_func_slow.sdc")
    rows = []
    for patterns, use in TOP_GROUPS:
        members = [pin for pin in pins if matches(pin, patterns)]
        if not members:
            fail(f"no top pin matches {patterns}")
        edges = sorted({pins[pin][0] for pin in members})
        layers = sorted({pins[pin][1] for pin in members})
        clocks = sorted({delays[pin][1] for pin in members if pin in delays})
        inputs = sorted({delays[pin][2] for pin in members if pin in delays and delays[pin][0] == "input"})
        outputs = sorted({delays[pin][2] for pin in members if pin in delays and delays[pin][0] == "output"})
        values = lambda found: ", ".join(f"{value:.0f}" for value in found) or "none"
        rows.append((" ".join(f"``{pattern}``" for pattern in patterns.split()), use, ", ".join(edges), ", ".join(layers),
                     ", ".join(clocks) or "none", values(inputs), values(outputs)))
    return table(("Ports", "Use", "Edge", "Layer", "Clock", "Input (ps)", "Output (ps)"), rows)


def partition_table(handoff, flat):
    rows = []
    for partition, groups in PARTITION_GROUPS.items():
        budgets = {mode: sdc_delays(handoff / f"{partition}_{mode}_slow.sdc") for mode in ("func", "mbist", "shift")}
        slacks = {}
        clocks = {}
        for mode in ("func", "mbist", "shift"):
            for corner in ("slow", "fast"):
                for words in flat_lines(flat / f"port_slack_{mode}_{corner}.txt", "port"):
                    _, _, _, instance, pattern, direction, count, setup, hold = words
                    if not instance.startswith(INSTANCES[partition]):
                        continue
                    figure = setup if corner == "slow" else hold
                    value = None if figure == "none" else float(figure)
                    slacks.setdefault((mode, corner, pattern, direction), []).append((value, instance, int(count)))
                for words in flat_lines(flat / f"port_slack_{mode}_{corner}.txt", "clock"):
                    _, _, _, instance, _, arrival, inside = words
                    if instance.startswith(INSTANCES[partition]):
                        clocks.setdefault((mode, corner), []).append((float(inside), instance))

        for pattern in groups:
            mode = GROUP_MODES.get(pattern, "func")
            if pattern == "clk":
                inside, instance = max(clocks.get((mode, "slow"), [(None, "none")]))
                margin = None if inside is None else CLOCK_BUDGET_INSIDE - inside
                rows.append((partition, "``clk``", "in", 1, mode, "clock", f"{CLOCK_BUDGET_INSIDE:.0f}", ps(margin), "n/a", instance))
                continue
            delays, periods, uncertainties = budgets[mode]
            for direction in ("input", "output"):
                members = [port for port, (side, _, _) in delays.items() if side == direction and matches(port, pattern)]
                if not members:
                    continue
                external = sorted({delays[port][2] for port in members})
                clock = delays[members[0]][1]
                inside = sorted({periods[clock] - uncertainties[clock] - value for value in external})
                setup = slacks.get((mode, "slow", pattern, direction), [])
                hold = slacks.get((mode, "fast", pattern, direction), [])
                if not setup or not hold:
                    fail(f"no flat figures for {partition} {pattern} {direction} in {mode}")
                timed_setup = [entry for entry in setup if entry[0] is not None]
                timed_hold = [entry for entry in hold if entry[0] is not None]
                worst_setup = min(timed_setup) if timed_setup else (None, "none", 0)
                worst_hold = min(timed_hold) if timed_hold else (None, "none", 0)
                rows.append((partition, f"``{pattern}``", {"input": "in", "output": "out"}[direction], setup[0][2], mode,
                             ", ".join(f"{value:.0f}" for value in external), ", ".join(f"{value:.0f}" for value in inside),
                             ps(worst_setup[0]), ps(worst_hold[0]), worst_setup[1]))
    return table(("Partition", "Ports", "Dir", "Pins", "Mode", "External (ps)", "Budget (ps)", "Setup SS (ps)",
                  "Hold FF (ps)", "Worst setup"), rows)


def summary(path):
    slacks, pins = {}, []
    for line in read(path).splitlines():
        words = line.split("\t")
        if words[0] == "slack":
            slacks[tuple(words[1:4])] = (float(words[4]), float(words[5]), words[6])
        elif words[0] == "reference":
            pins.append(words[1:])
    return slacks, pins


def comparison_table(check, own):
    slacks, _ = summary(check / "summary.tsv")
    own_slacks, _ = summary(own / "summary.tsv")
    rows = []
    missing = []
    for mode in MODES:
        for corner, kind in [(corner, kind) for corner in ("SS", "FF", "TT")
                             for kind in ("setup", "output_setup", "hold", "output_hold")]:
            key = (mode, kind, corner)
            if key not in slacks:
                missing.append(f"{mode} {kind.replace('_', ' ')} at {corner}")
                rows.append((mode, kind.replace("_", " "), corner, "none", "none", "none", "none"))
                continue
            signoff, handoff, difference = slacks[key]
            with_own = own_slacks.get(key)
            rows.append((mode, kind.replace("_", " "), corner, f"{signoff:.1f}", f"{handoff:.1f}", difference,
                         "none" if with_own is None else f"{with_own[1]:.1f}"))
    compared = [abs(float(row[5])) for row in rows if row[5] != "none"]
    if not compared:
        fail(f"no compared figure in {check}")
    text = table(("Mode", "Check", "Corner", "Sign-off (ps)", "Hand-off SDC (ps)", "Difference (ps)",
                  "With hand-off SPEF (ps)"), rows)
    text += f"\n\nThe largest difference on sign-off's parasitics is {max(compared):.1f} ps."
    if missing:
        text += f" The comparison has no figure for {', '.join(missing)}: the hand-off's timing found no endpoint there."
    return text


def reference_table(check):
    _, pins = summary(check / "summary.tsv")
    rows = []
    seen = []
    for mode, clock, corner, handoff, signoff, same in pins:
        key = (clock, corner, handoff, signoff)
        if key in seen:
            continue
        seen.append(key)
        modes = ", ".join(entry[0] for entry in pins if (entry[1], entry[2], entry[3], entry[4]) == key)
        rows.append((clock, corner, modes, f"``{handoff}``", "same" if same == "same" else f"``{signoff}``"))
    return table(("Clock", "Corner", "Modes", "Hand-off reference pin", "Sign-off's"), rows)


def power_table(busy_dir, idle_dir, quiet_dir, grade):
    """Power of each level from the sign-off reports of the whole workload run, its idle window and the quiet run's window."""
    rows = []
    for level, label in POWER_LEVELS:
        run = level + GRADE_SUFFIX[grade]
        runs = {name: json.loads(read(folder / run / "report.json")).get("figures", {})
                for name, folder in (("busy", busy_dir), ("idle", idle_dir), ("quiet", quiet_dir))}
        for name, figures in runs.items():
            for key in ("power_mw", "workload_ns"):
                if key not in figures:
                    fail(f"the {name} report of {run} has no {key}")
        fixed = SRAM_FIXED_MW[grade][level]
        busy, idle, quiet = runs["busy"], runs["idle"], runs["quiet"]
        busy_logic = busy["power_mw"] - fixed
        rows.append((label, f"{busy['power_mw']:.2f}", f"{busy_logic:.2f}", f"{busy_logic * busy['workload_ns'] / 1000:.1f}",
                     f"{idle['power_mw'] - fixed:.2f}", f"{quiet['power_mw'] - fixed:.2f}"))
    return table(("Level", "Busy (mW)", "Busy logic (mW)", "Busy logic energy (nJ)", "Idle logic (mW)",
                  "Quiet logic (mW)"), rows)


def replace(text, name, body, run, note=""):
    """Put a table between its markers, with the run that it comes from."""
    begin = f".. generated {name}: "
    end = f".. end of generated {name}"
    pattern = re.compile(re.escape(begin) + r".*?" + re.escape(end), re.S)
    if not pattern.search(text):
        fail(f"the guide has no block {name}")
    block = (f"{begin}written by scripts/integration_tables.py; edit the generator, not the table\n\n"
             f"From {run}{note}.\n\n{body}\n\n{end}")
    return pattern.sub(lambda _: block, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", type=Path, required=True)
    parser.add_argument("--run", required=True, help="the run whose layout the figures come from")
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--flat", type=Path, required=True)
    parser.add_argument("--check", type=Path, required=True)
    parser.add_argument("--spef-timing", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--power", type=Path, required=True, help="sign-off's folder with each level's whole run")
    parser.add_argument("--idle", type=Path, required=True, help="sign-off's folder with each level's idle run")
    parser.add_argument("--quiet", type=Path, required=True, help="sign-off's folder with each level's quiet run")
    parser.add_argument("--grade", choices=sorted(GRADE_SUFFIX), default="850MHZ",
                        help="the grade whose tables are written; the layout's own tables come with 850MHZ")
    parser.add_argument("--constraints", type=Path, help="the grade's hand-off constraints, beside the views unless given")
    args = parser.parse_args()
    if not args.run.strip():
        fail("no run named for the figures")
    constraints = args.constraints or args.handoff
    tables = GRADE_TABLES[args.grade]

    text = read(args.doc)
    if args.grade == "850MHZ":
        report = json.loads(read(args.signoff / "report.json"))
        text = replace(text, "insertion delay", insertion_table(args.flat, report), args.run,
                       ", and the mean arrival at the top's registers from the sign-off report of that layout")
        text = replace(text, "partition ports", partition_table(args.handoff, args.flat), args.run)
    text = replace(text, "top ports" + tables, top_ports_table(args.handoff, constraints), args.run)
    text = replace(text, "reference pins" + tables, reference_table(args.check), args.run)
    text = replace(text, "slack comparison" + tables, comparison_table(args.check, args.spef_timing), args.run,
                   ", against the sign-off report of that layout")
    text = replace(text, "power" + tables, power_table(args.power, args.idle, args.quiet, args.grade), args.run)
    args.doc.write_text(text)
    print(f"integration tables: written into {args.doc} for the {args.grade} grade from {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
