#!/usr/bin/env python3
# Clock gate hold on the netlists

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import threading
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from bist_netlist import physical_models  # noqa: E402
from scan_chains import SRAM_MODELS, cell_models  # noqa: E402

PROBE = "scripts/gate_hold_probe.sv"
SHOWN = 5
ECHOED = 20

GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
RISING_FLOP = re.compile(r"^(DFFH|SDFH|DFFASRH)\w*_ASAP7_75t_\w+$")
OTHER_STATE = re.compile(r"^(DFFL|SDFL|DHL|DLL|DFFASRL)\w*_ASAP7_75t_\w+$")
SRAM = re.compile(r"^fakeram_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}

# Folder of each level's own sources, left out where the level runs as a netlist
LEVEL_SOURCES = {"dsc_top": "rtl/top/", "dsc_fetch": "rtl/fetch/", "dsc_enc": "rtl/enc/"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
MISS_LINE = re.compile(r"gate hold: miss (\S+) (flop|sram) (\d+) at (\S+) ns (.*)$")
COUNT_LINE = re.compile(r"gate hold: count (\S+) closed (\d+) open (\d+) unknown (\d+) missed (\d+) "
                        r"flops (\d+) srams (\d+) unknown state (\d+)")
LOST_LINE = re.compile(r"gate hold: lost (\S+) (flop|sram) (\d+) edges (\d+)")
PROBE_NAME = re.compile(r"^(.*)\.u_gate_hold_(\w+)_(\d+)$")


def fail(message):
    print(f"gate hold: FAIL, {message}", flush=True)
    sys.exit(1)


def counted(number, word, plural=None):
    return f"{number} {word if number == 1 else plural or word + 's'}"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


# Read a gate netlist as modules of ports, nets, cell instances and assigns
def read_netlist(path, modules):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    defined = []
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            defined.append(module.name)
            position = read_header(tokens, position + 2, module)
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif token in ("input", "output", "inout", "wire", "logic", "reg", "tri", "supply0", "supply1"):
            position = read_declaration(tokens, position, module)
        elif token == "assign":
            end = tokens.index(";", position)
            equals = tokens.index("=", position)
            module.assigns.append((tokens[position + 1:equals], tokens[equals + 1:end]))
            position = end + 1
        else:
            position = read_instance(tokens, position, module)
    return defined


def read_header(tokens, position, module):
    if tokens[position] == "#":
        position = skip_group(tokens, position + 1)
    if tokens[position] == "(":
        end = skip_group(tokens, position)
        inner = tokens[position + 1:end - 1]
        if any(word in ("input", "output", "inout") for word in inner):
            read_ports(inner, module)
        position = end
    return tokens.index(";", position) + 1


# Ports declared in an ANSI header
def read_ports(tokens, module):
    direction = None
    width = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("input", "output", "inout"):
            direction = token
            width = None
        elif token == "[":
            width, position = read_range(tokens, position)
            continue
        elif token not in (",", "wire", "logic", "reg", "signed"):
            module.ports[token] = direction
            module.widths[token] = width
        position += 1


def read_range(tokens, position):
    end = tokens.index("]", position)
    inner = tokens[position + 1:end]
    if ":" in inner:
        colon = inner.index(":")
        return (int("".join(inner[:colon])), int("".join(inner[colon + 1:]))), end + 1
    return (int("".join(inner)), int("".join(inner))), end + 1


def read_declaration(tokens, position, module):
    kind = tokens[position]
    end = tokens.index(";", position)
    width = None
    index = position + 1
    while index < end:
        token = tokens[index]
        if token == "[":
            width, index = read_range(tokens, index)
            continue
        if token not in (",", "wire", "logic", "reg", "signed"):
            if kind in ("input", "output", "inout"):
                module.ports[token] = kind
            module.widths[token] = width
        index += 1
    return end + 1


def skip_group(tokens, position):
    depth = 0
    while True:
        if tokens[position] == "(":
            depth += 1
        elif tokens[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1


def read_instance(tokens, position, module):
    master = tokens[position]
    position += 1
    if tokens[position] == "#":
        position = skip_group(tokens, position + 1)
    instance = Instance(master, tokens[position])
    end = skip_group(tokens, position + 1)
    body = tokens[position + 2:end - 1]
    index = 0
    while index < len(body):
        if body[index] == ".":
            pin = body[index + 1]
            close = skip_group(body, index + 2)
            instance.pins[pin] = body[index + 3:close - 1]
            index = close
        else:
            index += 1
    module.instances.append(instance)
    return tokens.index(";", end) + 1


# Expand a connection into its bits, most significant first
def bits(tokens, module):
    result = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("{", "}", ","):
            position += 1
            continue
        if re.match(r"\d*'", token):
            base = token.split("'")[1].lstrip("sS")[0].lower()
            size = int(token.split("'")[0] or 32)
            digits = token.split("'")[1].lstrip("sS")[1:].replace("_", "")
            if base == "b":
                text = digits.rjust(size, "0")[-size:]
            elif base == "h" and not re.search("[xXzZ?]", digits):
                text = format(int(digits, 16), f"0{size}b")[-size:]
            elif base == "d":
                text = format(int(digits), f"0{size}b")[-size:]
            else:
                text = "x" * size
            result.extend(f"1'b{bit}" for bit in text.lower())
            position += 1
            continue
        if re.fullmatch(r"\d+", token):
            result.extend(f"1'b{bit}" for bit in format(int(token), "032b"))
            position += 1
            continue
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            (high, low), position = read_range(tokens, position + 1)
            step = -1 if high >= low else 1
            result.extend(f"{token}[{index}]" for index in range(high, low + step, step))
            continue
        width = module.widths.get(token)
        if width is None:
            result.append(token)
        else:
            high, low = width
            step = -1 if high >= low else 1
            result.extend(f"{token}[{index}]" for index in range(high, low + step, step))
        position += 1
    return result


# Bits of a port, most significant first
def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [port]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


# Escaped names end at white space, so each takes one
def reference(path, key):
    if key.startswith("1'b"):
        return key
    names = [name + " " if name.startswith("\\") else name for name in path]
    name = key + " " if key.startswith("\\") else key
    return ".".join(names + [name])


def shown_name(path, name):
    return ".".join(part.lstrip("\\") for part in path + [name])


class Connections:
    def __init__(self, module):
        self.loads = defaultdict(list)
        for instance in module.instances:
            for pin, tokens in instance.pins.items():
                for index, key in enumerate(bits(tokens, module)):
                    self.loads[key].append((instance, pin, index))
        for number, (left, right) in enumerate(module.assigns):
            left_bits = bits(left, module)
            for index, key in enumerate(bits(right, module)):
                if index < len(left_bits):
                    self.loads[key].append((None, number, left_bits[index]))


class GateTrace:
    def __init__(self):
        self.flops = []
        self.srams = []
        self.nested = []
        self.unfollowed = []


# Follow a gated clock through buffers, inverters, assigns and kept submodules to its flops
def trace(modules, connections, module, key, path, inverted, result, seen):
    if (tuple(path), key) in seen:
        return
    seen.add((tuple(path), key))
    direction = module.ports.get(key) or module.ports.get(key.split("[")[0])
    if direction in ("output", "inout"):
        result.unfollowed.append(f"reaches port {shown_name(path, key)} of {module.name}")
    for instance, pin, index in connections[module.name].loads[key]:
        if instance is None:
            trace(modules, connections, module, index, path, inverted, result, seen)
            continue
        master = instance.master
        where = f"{shown_name(path, instance.name)} ({master}) pin {pin}"
        if master in modules:
            child = modules[master]
            if pin not in child.ports:
                result.unfollowed.append(f"reaches {where}, which the module lacks")
                continue
            child_key = port_bits(child, pin)[index]
            if child.ports[pin] == "input":
                trace(modules, connections, child, child_key, path + [instance.name], inverted, result, seen)
            continue
        if pin in OUTPUT_PINS:
            continue
        if BUFFER.match(master) and pin == "A":
            for out in bits(instance.pins.get("Y", []), module):
                trace(modules, connections, module, out, path, inverted, result, seen)
        elif INVERTER.match(master) and pin == "A":
            for out in bits(instance.pins.get("Y", []), module):
                trace(modules, connections, module, out, path, not inverted, result, seen)
        elif GATE.match(master) and pin == "CLK" and not inverted:
            result.nested.append((path, module, instance))
        elif RISING_FLOP.match(master) and pin == "CLK" and not inverted:
            result.flops.append((path, module, instance))
        elif SRAM.match(master) and pin == "clk" and not inverted:
            result.srams.append((path, module, instance))
        else:
            result.unfollowed.append(f"reaches {where}{' inverted' if inverted else ''}")


# One pin of a cell as an expression in the bound module's scope
def pin_reference(path, module, instance, pin):
    tokens = instance.pins.get(pin)
    keys = bits(tokens, module) if tokens else []
    if len(keys) == 1:
        return reference(path, keys[0])
    return reference(path + [instance.name], pin)


# Next state and present state of one flop, with the scan mux and the asynchronous pins where it has them
def flop_terms(path, module, instance):
    data = pin_reference(path, module, instance, "D")
    if "SI" in instance.pins and "SE" in instance.pins:
        select = pin_reference(path, module, instance, "SE")
        data = f"({select} ? {pin_reference(path, module, instance, 'SI')} : {data})"
    if "QN" in instance.pins:
        state = f"~{pin_reference(path, module, instance, 'QN')}"
    else:
        state = pin_reference(path, module, instance, "Q")
    if "RESETN" in instance.pins or "SETN" in instance.pins:
        held = " && ".join(f"{pin_reference(path, module, instance, pin)} === 1'b1"
                           for pin in ("RESETN", "SETN") if pin in instance.pins)
        data = f"(({held}) ? {data} : {state})"
    return data, state


def count_state(modules, module, own, totals):
    for instance in module.instances:
        if instance.master in own:
            count_state(modules, modules[instance.master], own, totals)
        elif RISING_FLOP.match(instance.master) or OTHER_STATE.match(instance.master):
            totals["flops"] += 1
        elif SRAM.match(instance.master):
            totals["srams"] += 1


# Find every gate of a level, in the modules of its own netlist, and what sits behind it
def find_gates(modules, level, connections, own):
    gates = []
    pending = [(modules[level], [])]
    while pending:
        module, path = pending.pop()
        for instance in module.instances:
            if instance.master in own:
                pending.append((modules[instance.master], path + [instance.name]))
            elif GATE.match(instance.master):
                gates.append((module, path, instance))
    found = []
    for module, path, instance in gates:
        result = GateTrace()
        outputs = bits(instance.pins.get("GCLK", []), module)
        if len(outputs) != 1 or outputs[0].startswith("1'b"):
            result.unfollowed.append("has no gated clock net")
        else:
            trace(modules, connections, module, outputs[0], path, False, result, set())
        found.append((module, path, instance, result))
    return found


# Flops and SRAMs behind a gate, through the gates nested behind it
def behind(gate, by_instance):
    module, path, instance, result = gate
    flops = list(result.flops)
    srams = list(result.srams)
    for nested_path, _, nested in result.nested:
        inner = by_instance.get((tuple(nested_path), nested.name))
        if inner is not None:
            more_flops, more_srams = behind(inner, by_instance)
            flops += more_flops
            srams += more_srams
    return flops, srams


def expand_sources(design, patterns):
    files = []
    for pattern in patterns:
        matches = sorted(glob.glob(pattern))
        if not matches:
            fail(f"{pattern} of {design} matches no file")
        files.extend(matches)
    return files


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description with the RTL and the bench")
    parser.add_argument("--work", required=True, help="folder for the bindings, file list and logs")
    parser.add_argument("--models", required=True, help="folder outside the project for the run-time cell models")
    parser.add_argument("--netlists", nargs="+", required=True, help="one netlist a level, checked and simulated")
    parser.add_argument("--plain", nargs="*", default=[], help="netlists of levels simulated but not checked")
    parser.add_argument("--runs", nargs="+", required=True, help="plusargs of each bench run, joined by commas")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run may take")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        fail("no simulator command")
    platform = os.environ.get("FLOW_HOME", "") + "/platforms/asap7"
    print("gate hold: zero-delay simulation of the netlists with the cells' timing left out, so it shows "
          "function only", flush=True)

    # Read the netlists
    modules = {}
    levels = []
    simulated = []
    for name in args.netlists + args.plain:
        if not Path(name).is_file():
            fail(f"{name} is missing")
        defined = read_netlist(name, modules)
        children = {instance.master for module in defined for instance in modules[module].instances}
        roots = [module for module in defined if module not in children]
        if len(roots) != 1:
            fail(f"{name} holds {len(roots)} top modules, not one level")
        checked = name in args.netlists
        if checked:
            levels.append((roots[0], name, set(defined)))
        simulated.append((roots[0], name))
        print(f"gate hold: read {name}, level {roots[0]}{'' if checked else ', simulated only'}", flush=True)
    connections = {name: Connections(module) for name, module in modules.items()}

    # Find the gates and what sits behind each
    gates = {}
    broken = []
    for level, name, own in levels:
        found = find_gates(modules, level, connections, own)
        if not found:
            broken.append(f"no clock gate in {level} ({name})")
            continue
        by_instance = {(tuple(path), instance.name): (module, path, instance, result)
                       for module, path, instance, result in found}
        totals = defaultdict(int)
        count_state(modules, modules[level], own, totals)
        covered_flops = set()
        covered_srams = set()
        entries = []
        for gate in found:
            module, path, instance, result = gate
            flops, srams = behind(gate, by_instance)
            label = shown_name(path, instance.name)
            for problem in result.unfollowed:
                broken.append(f"{level} gate {label}: the gated clock {problem}")
            if not flops and not srams:
                broken.append(f"{level} gate {label} drives no flop and no SRAM")
            covered_flops.update((tuple(p), i.name) for p, _, i in flops)
            covered_srams.update((tuple(p), i.name) for p, _, i in srams)
            nested = f", {counted(len(result.nested), 'nested gate')}" if result.nested else ""
            print(f"gate hold: {level} gate {label} ({instance.master}) has {counted(len(flops), 'flop')} "
                  f"and {counted(len(srams), 'SRAM')} behind it{nested}", flush=True)
            entries.append((module, path, instance, flops, srams))
        print(f"gate hold: {level} has {len(covered_flops)} of {totals['flops']} flops and "
              f"{len(covered_srams)} of {totals['srams']} SRAMs behind {counted(len(found), 'gate')}", flush=True)
        gates[level] = entries
    if broken:
        for problem in broken:
            print(f"gate hold: {problem}", flush=True)
        fail(f"{counted(len(broken), 'problem')} before the runs")

    # Bind one probe to each gate, connected to the level's nets by name
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = ["// Clock gate hold probes", ""]
    names = {}
    for level, entries in gates.items():
        for number, (module, path, instance, flops, srams) in enumerate(entries):
            terms = [flop_terms(flop_path, flop_module, flop) for flop_path, flop_module, flop in flops]
            enables = [pin_reference(sram_path, sram_module, sram, "ce_in") for sram_path, sram_module, sram in srams]
            names[(level, number)] = (shown_name(path, instance.name),
                                      [shown_name(p, i.name) for p, _, i in flops],
                                      [shown_name(p, i.name) for p, _, i in srams])
            flop_count = max(len(terms), 1)
            sram_count = max(len(enables), 1)
            # Bit i of each vector is flop or SRAM i, so the concatenations list them from the last
            next_state = ", ".join(term[0] for term in reversed(terms)) or "1'b0"
            state = ", ".join(term[1] for term in reversed(terms)) or "1'b0"
            sram_enable = ", ".join(reversed(enables)) or "1'b0"
            lines += [
                f"bind {level} gate_hold_probe #(.FLOPS({flop_count}), .SRAMS({sram_count}), .SHOWN({SHOWN}))",
                f"  u_gate_hold_{level}_{number} (",
                f"  .clk({pin_reference(path, module, instance, 'CLK')}),",
                f"  .enable({pin_reference(path, module, instance, 'ENA')}),",
                f"  .test_enable({pin_reference(path, module, instance, 'SE')}),",
                f"  .next_state({{{next_state}}}),",
                f"  .state({{{state}}}),",
                f"  .sram_enable({{{sram_enable}}})",
                ");",
                "",
            ]
    binds = work / "gate_hold_binds.sv"
    binds.write_text("\n".join(lines))

    # Write the file list: the bench, the SRAM and cell models, RTL of the other levels, the netlists, the probes
    try:
        design = json.loads(Path(args.design).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.design}: {error}")
    bench = design["bench"]
    netlist_modules = set(modules)
    rtl = []
    for source in expand_sources(args.design, design["files"]):
        if any(source.startswith(LEVEL_SOURCES.get(level, "?")) for level, _ in simulated):
            continue
        if module_names(source) and module_names(source) <= netlist_modules:
            continue
        rtl.append(source)
    rtl_levels = sorted(set(LEVEL_SOURCES) - {level for level, _ in simulated})
    if not rtl_levels:
        rtl = []
    models_dir = Path(args.models)
    sources = (SRAM_MODELS + expand_sources(args.design, bench["files"]) + rtl + cell_models(platform, models_dir)
               + physical_models(platform, models_dir) + [name for _, name in simulated] + [PROBE, str(binds)])
    seen = set()
    sources = [source for source in sources if not (source in seen or seen.add(source))]
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    file_list = work / "gate_hold_files.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))
    shown_rtl = f", RTL of {' '.join(rtl_levels)}" if rtl_levels else ""
    print(f"gate hold: {len(sources)} sources in {file_list}, netlists of {' '.join(level for level, _ in simulated)}"
          f"{shown_rtl}", flush=True)

    # Run the bench once for each set of plusargs
    counts = defaultdict(dict)
    lost = defaultdict(int)
    misses = []
    failed_runs = []
    seconds = {}
    for run_number, run in enumerate(args.runs, 1):
        plusargs = run.split(",")
        label = " ".join(plusargs)
        log_path = work / f"run{run_number}.log"
        print(f"gate hold: run {run_number} of {len(args.runs)}, {label}, log in {log_path}", flush=True)
        start = time.monotonic()
        verdict = None
        shown = set()
        echoed = 0
        with open(log_path, "w") as log:
            try:
                process = subprocess.Popen(command + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                           text=True)
            except OSError as error:
                fail(f"the simulator did not start: {error}")
            # Kill a run that goes past the time-out, even a silent one
            timer = threading.Timer(args.timeout, process.kill)
            timer.start()
            for line in process.stdout:
                log.write(line)
                line = line.rstrip()
                found = MISS_LINE.search(line)
                if found:
                    probe, kind, index, at, values = found.groups()
                    where = PROBE_NAME.match(probe)
                    if where:
                        gate_name, flop_names, sram_names = names[(where.group(2), int(where.group(3)))]
                        target = (flop_names if kind == "flop" else sram_names)[int(index)]
                        miss = (f"{where.group(1)} gate {gate_name} closed at {at} ns, "
                                f"{kind} {target} would have changed ({values})")
                        misses.append((label, miss))
                        if probe not in shown and len(shown) < 4 * SHOWN:
                            shown.add(probe)
                            print(f"gate hold: miss in {label}: {miss}", flush=True)
                    continue
                found = LOST_LINE.search(line)
                if found:
                    where = PROBE_NAME.match(found.group(1))
                    if where:
                        lost[(where.group(2), int(where.group(3)), found.group(2), int(found.group(3)))] += \
                            int(found.group(4))
                    continue
                found = COUNT_LINE.search(line)
                if found:
                    counts[found.group(1)][label] = tuple(int(value) for value in found.groups()[1:])
                    continue
                if line.startswith("BENCH "):
                    verdict = line
                    print(f"gate hold: {line}", flush=True)
                elif re.search(r"^ERROR |\berror\b|\bassertion\b", line, re.I) and echoed < ECHOED:
                    echoed += 1
                    print(f"gate hold: {line}", flush=True)
            status = process.wait()
            timed_out = not timer.is_alive()
            timer.cancel()
        seconds[label] = time.monotonic() - start
        if timed_out:
            failed_runs.append(f"{label} timed out after {args.timeout} s")
        elif status != 0:
            failed_runs.append(f"{label} ended with status {status}")
        elif verdict != "BENCH PASS":
            failed_runs.append(f"{label} gave {verdict or 'no bench verdict'}")
        print(f"gate hold: run {run_number} done in {seconds[label]:.0f} s", flush=True)

    # Tabulate each gate's edges over the runs
    print("gate hold: open share of each gate's clock edges (load share), by run", flush=True)
    header = ["instance", "gate", "flops", "srams"] + [f"run {number}" for number in range(1, len(args.runs) + 1)] \
        + ["closed", "unknown", "missed"]
    rows = []
    never_closed = []
    for probe in sorted(counts):
        where = PROBE_NAME.match(probe)
        if not where:
            continue
        gate_name, flop_names, sram_names = names[(where.group(2), int(where.group(3)))]
        shares = []
        closed = unknown = missed = 0
        for run in args.runs:
            label = " ".join(run.split(","))
            result = counts[probe].get(label)
            if result is None:
                shares.append("-")
                continue
            closed_edges, open_edges, unknown_edges, missed_edges = result[:4]
            closed += closed_edges
            unknown += unknown_edges
            missed += missed_edges
            total = closed_edges + open_edges + unknown_edges
            shares.append(f"{100.0 * open_edges / total:.1f}%" if total else "no edge")
        if closed == 0:
            never_closed.append(f"{where.group(1)} gate {gate_name}")
        rows.append([where.group(1), gate_name, str(len(flop_names)), str(len(sram_names))] + shares
                    + [str(closed), str(unknown), str(missed)])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("gate hold:   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip(), flush=True)
    for number, run in enumerate(args.runs, 1):
        label = " ".join(run.split(","))
        print(f"gate hold: run {number} is {label}, {seconds[label]:.0f} s", flush=True)

    # Judge
    expected = sum(len(entries) for entries in gates.values())
    problems = list(failed_runs)
    if not counts:
        problems.append("no probe reported its edges")
    for probe, results in sorted(counts.items()):
        absent = [label for label in (" ".join(run.split(",")) for run in args.runs) if label not in results]
        if absent:
            problems.append(f"{probe} reported no edges in {', '.join(absent)}")
    for gate in never_closed:
        problems.append(f"{gate} never closed")
    by_gate = defaultdict(list)
    unknown_state = defaultdict(int)
    for probe, results in counts.items():
        where = PROBE_NAME.match(probe)
        if where:
            gate_name = names[(where.group(2), int(where.group(3)))][0]
            unknown_state[(where.group(2), gate_name)] += sum(result[6] for result in results.values())
    for (level, number, kind, index), edges in lost.items():
        gate_name, flop_names, sram_names = names[(level, number)]
        by_gate[(level, gate_name)].append((edges, f"{kind} {(flop_names if kind == 'flop' else sram_names)[index]}"))
    for (level, gate_name), targets in sorted(by_gate.items()):
        targets.sort(key=lambda target: (-target[0], target[1]))
        most = ", ".join(f"{target} ({counted(edges, 'edge')})" for edges, target in targets[:SHOWN])
        edges = sum(target[0] for target in targets)
        unknown_note = f" ({unknown_state[(level, gate_name)]} of them from an unknown state)" \
            if unknown_state[(level, gate_name)] else ""
        problems.append(f"{level} gate {gate_name} lost {counted(edges, 'write')} to "
                        f"{counted(len(targets), 'flop or SRAM', 'flops or SRAMs')} over all instances and "
                        f"runs{unknown_note}, most: {most}")
    missed_total = sum(result[3] for results in counts.values() for result in results.values())
    if missed_total:
        gates_missed = sum(1 for results in counts.values() if any(result[3] for result in results.values()))
        problems.append(f"{counted(missed_total, 'closed edge')} of {counted(gates_missed, 'gate instance')} "
                        f"would have changed a flop or SRAM, the first: {misses[0][1] if misses else 'not shown'}")
    for problem in problems:
        print(f"gate hold: {problem}", flush=True)
    total_seconds = sum(seconds.values())
    if problems:
        fail(f"{counted(len(problems), 'problem')} in {counted(len(args.runs), 'run')}, {total_seconds:.0f} s, "
             f"logs in {work}")
    closed_total = sum(result[0] for results in counts.values() for result in results.values())
    print(f"gate hold: PASS, {counted(len(counts), 'gate instance')} of {counted(expected, 'gate')} in "
          f"{' '.join(gates)} held every flop and SRAM behind them at {closed_total} closed edges in "
          f"{counted(len(args.runs), 'run')}, {total_seconds:.0f} s", flush=True)


if __name__ == "__main__":
    main()
