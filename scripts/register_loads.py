#!/usr/bin/env python3
# Register load shares of the workload

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

SRAM_MODELS = ["tb/fakeram_256x64.sv", "tb/fakeram_256x128.sv"]
PREFIX = "register loads: "
COLUMNS = ["level", "instance", "group/register", "clock", "width", "busy_change_share", "idle_change_share"]
LEVELS = {"dsc_enc": "dsc_enc", "dsc_fetch": "dsc_fetch"}

# Statement openers that are stripped before the assignment target is read
WORDS = re.compile(r"(begin|end|else|endcase|unique0|unique|priority)\b\s*(:\s*\w+)?\s*")
HEADED = re.compile(r"(if|for|foreach|while|repeat|case|casez|casex)\s*(?=\()")
LABEL = re.compile(r"(default|[\w'\s,.]+?)\s*:(?!:)\s*")
INDEX = r"\[[^\[\]]*(?:\[[^\[\]]*\][^\[\]]*)*\]"
TARGET = re.compile(rf"([A-Za-z_]\w*)\s*((?:{INDEX}\s*)*)(?:\.\w+\s*)?<=")


def note(message):
    print(PREFIX + message, flush=True)


def fail(message):
    print(f"{PREFIX}FAIL, {message}", flush=True)
    sys.exit(1)


def design_sources(design_file):
    design = json.loads(Path(design_file).read_text())
    sources = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(pattern))
        if not matches:
            fail(f"{pattern} in {design_file} matches no file")
        sources.extend(matches)
    bench = []
    for pattern in design["bench"]["files"]:
        matches = sorted(glob.glob(pattern))
        if not matches:
            fail(f"{pattern} in {design_file} matches no file")
        bench.extend(matches)
    return design, sources, bench


def without_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def closing(text, start, opening, closing_char):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == opening:
            depth += 1
        elif text[position] == closing_char:
            depth -= 1
            if depth == 0:
                return position
    return -1


def block_end(text, start):
    depth = 0
    for match in re.compile(r"\b(begin|end)\b").finditer(text, start):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return match.end()
    return -1


def assignment_targets(body, where):
    # Empty every for header first, so that its semicolons do not split statements
    while True:
        match = re.search(r"\bfor\s*\((?!\))", body)
        if not match:
            break
        end = closing(body, match.end() - 1, "(", ")")
        body = body[:match.end()] + ")" + body[end + 1:]

    targets = []
    for statement in body.split(";"):
        rest = statement.strip()
        while rest:
            match = WORDS.match(rest)
            if match and match.end() > 0:
                rest = rest[match.end():]
                continue
            match = HEADED.match(rest)
            if match:
                end = closing(rest, match.end(), "(", ")")
                if end < 0:
                    fail(f"unbalanced condition in {where}: {statement.strip()}")
                rest = rest[end + 1:].lstrip()
                continue
            match = LABEL.match(rest)
            if match and "<=" not in match.group(0):
                rest = rest[match.end():]
                continue
            break
        if not rest:
            continue
        match = TARGET.match(rest)
        if match:
            targets.append(match.group(1))
        elif re.search(r"(?<![<>=!])=(?!=)", rest) or "<=" in rest:
            fail(f"cannot read the assignment in {where}: {rest}")
    return targets


def read_modules(sources):
    modules = {}
    for source in sources:
        text = without_comments(Path(source).read_text())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name = module.group(1)
            body_start = module.start(2)
            body = module.group(2)
            blocks = []
            for match in re.finditer(r"\balways_ff\s*@\s*\(\s*posedge\s+(\w+)[^)]*\)\s*", body):
                line = text.count("\n", 0, body_start + match.start()) + 1
                where = f"{Path(source).name}:{line}"
                if body.startswith("begin", match.end()):
                    end = block_end(body, match.end())
                    if end < 0:
                        fail(f"no end of the block at {where}")
                else:
                    end = body.find(";", match.end()) + 1
                targets = assignment_targets(body[match.end():end], where)
                if not targets:
                    fail(f"no register assigned in the block at {where}")
                blocks.append({"where": where, "clock": match.group(1), "targets": list(dict.fromkeys(targets))})
            instances = {}
            for match in re.finditer(r"^[ \t]*(\w+)[ \t]*(#\s*\()?", body, re.M):
                kind = match.group(1)
                start = match.end()
                if match.group(2):
                    end = closing(body, match.end() - 1, "(", ")")
                    if end < 0:
                        continue
                    start = end + 1
                instance = re.match(r"\s*(\w+)\s*\(", body[start:])
                if instance and kind not in ("module", "assign", "always_ff", "always_comb", "if", "for", "case"):
                    instances[instance.group(1)] = kind
            modules[name] = {"source": source, "blocks": blocks, "instances": instances}
    return modules


def read_header(vcd):
    scopes = {}
    path = []
    for raw in vcd:
        line = raw.decode(errors="replace").strip()
        if line.startswith("$scope"):
            path.append(line.split()[2])
            scopes.setdefault(".".join(path), {})
        elif line.startswith("$upscope"):
            path.pop()
        elif line.startswith("$var"):
            words = line.split()
            width, code, name = int(words[2]), words[3], words[4]
            base = name.split("[")[0]
            scopes[".".join(path)].setdefault(base, []).append((code, width, words[1]))
        elif line.startswith("$enddefinitions"):
            return scopes
    fail("the dump has no end of its definitions")


def child_scopes(scopes, parent):
    prefix = parent + "."
    return sorted({name[len(prefix):].split(".")[0] for name in scopes if name.startswith(prefix)})


def walk(scopes, modules, path, module, instances):
    # Generate scopes belong to the module that holds them
    entry = (path, module, [path])
    instances.append(entry)
    pending = [path]
    while pending:
        scope = pending.pop()
        for child in child_scopes(scopes, scope):
            full = f"{scope}.{child}"
            kind = modules[module]["instances"].get(child.split("[")[0])
            if kind in modules:
                walk(scopes, modules, full, kind, instances)
            elif kind is None:
                entry[2].append(full)
                pending.append(full)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--list", required=True, help="file list that the simulator reads")
    parser.add_argument("--vcd", required=True, help="dump that the simulator writes")
    parser.add_argument("--log", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--root", default="dsc_tb.dut")
    parser.add_argument("--clocks", default="clk=dsc_tb.clk,reg_clk=dsc_tb.dut.u_clocks.reg_clk,scan_clk=dsc_tb.scan_clk")
    parser.add_argument("--release", default="dsc_tb.por_n", help="reset whose rise opens both windows")
    parser.add_argument("--start", default="dsc_tb.dut.u_registers.start_write", help="strobe whose rise ends the idle window")
    parser.add_argument("--keep-vcd", action="store_true")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        fail("no simulator command")

    # Read the registers of every module
    design, sources, bench = design_sources(args.design)
    modules = read_modules(sources)
    blocks = sum(len(module["blocks"]) for module in modules.values())
    note(f"{blocks} always_ff blocks in {len(modules)} modules of {len(sources)} sources")
    if blocks == 0:
        fail("no always_ff block in the sources")

    # Write the file list
    files = sources + SRAM_MODELS + bench
    Path(args.list).parent.mkdir(parents=True, exist_ok=True)
    Path(args.list).write_text("".join(f"{source}\n" for source in files))

    # Run the workload with a full dump
    Path(args.vcd).unlink(missing_ok=True)
    note(f"running {' '.join(command)}")
    begin = time.monotonic()
    with open(args.log, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the simulation ran past {args.timeout} s, log in {args.log}")
        except OSError as error:
            fail(f"the simulator did not start: {error}")
    text = Path(args.log).read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith(("FIGURE", "BENCH")) or "frame workload done" in line:
            note(line)
    if status != 0 or "BENCH PASS" not in text:
        fail(f"the simulation ended with status {status} and no BENCH PASS, log in {args.log}")
    if not Path(args.vcd).is_file():
        fail(f"the simulation wrote no {args.vcd}")
    note(f"simulation passed in {time.monotonic() - begin:.0f} s, dump of {Path(args.vcd).stat().st_size / 1e6:.0f} MB")

    with open(args.vcd, "rb", buffering=1 << 22) as vcd:
        scopes = read_header(vcd)

        # Map the dump's scopes onto module instances
        if args.root not in scopes:
            fail(f"no scope {args.root} in the dump")
        instances = []
        walk(scopes, modules, args.root, design["top"], instances)
        note(f"{len(instances)} module instances under {args.root}")

        def signal(path):
            scope, _, name = path.rpartition(".")
            entries = scopes.get(scope, {}).get(name)
            if not entries or len(entries) != 1 or entries[0][1] != 1:
                fail(f"no one-bit signal {path} in the dump")
            return entries[0][0]

        references = {name: signal(path) for name, path in (entry.split("=") for entry in args.clocks.split(","))}
        clk_code = references["clk"]
        release_code = signal(args.release)
        start_code = signal(args.start)

        # Registers and their groups, one group per always_ff block and scope
        registers = []
        groups = []
        clock_codes = set(references.values())
        for path, module, scope_paths in instances:
            for block in modules[module]["blocks"]:
                by_scope = defaultdict(list)
                for target in block["targets"]:
                    found = [scope for scope in scope_paths if target in scopes[scope]]
                    if not found:
                        fail(f"{target} of {block['where']} is in no scope of {path}")
                    for scope in found:
                        by_scope[scope].append(target)
                for scope, targets in by_scope.items():
                    clock_scope = next((s for s in [scope] + scope_paths if block["clock"] in scopes[s]), None)
                    if clock_scope is None:
                        fail(f"clock {block['clock']} of {block['where']} is in no scope of {path}")
                    clock_code = scopes[clock_scope][block["clock"]][0][0]
                    clock_codes.add(clock_code)
                    group = {"path": scope, "module": module, "where": block["where"], "clock_code": clock_code,
                             "registers": [], "width": 0}
                    for target in targets:
                        entries = scopes[scope][target]
                        register = {"path": scope, "module": module, "name": target, "group": len(groups),
                                    "codes": [entry[0] for entry in entries], "width": sum(entry[1] for entry in entries)}
                        group["registers"].append(len(registers))
                        group["width"] += register["width"]
                        registers.append(register)
                    groups.append(group)
        flops = sum(register["width"] for register in registers)
        note(f"{len(registers)} registers of {flops} flops in {len(groups)} groups")

        # Read the value changes, one time step at a time
        registers_of = defaultdict(list)
        for index, register in enumerate(registers):
            for code in register["codes"]:
                registers_of[code].append(index)
        watched = set(registers_of) | clock_codes | {release_code, start_code}
        values = {}
        edges = {code: [0, 0] for code in clock_codes}
        register_last = [-1] * len(registers)
        register_busy = [0] * len(registers)
        register_idle = [0] * len(registers)
        group_last = [-1] * len(groups)
        group_busy = [0] * len(groups)
        group_idle = [0] * len(groups)
        cycle = 0
        first_cycle = None
        start_cycle = None
        released = False
        now = 0
        changed = []
        lines = 0
        report_at = 10_000_000

        def settle():
            nonlocal cycle, first_cycle, start_cycle, released
            rises = [code for code, old in changed if old != "1" and values[code] == "1"]
            for code in rises:
                if code in edges:
                    edges[code][0] += 1
                    edges[code][1] += now
                if code == clk_code:
                    cycle += 1
            for code in rises:
                if code == release_code and not released:
                    released = True
                    first_cycle = cycle + 1
                if code == start_code and released and start_cycle is None:
                    start_cycle = cycle
            if first_cycle is None or cycle < first_cycle:
                return
            idle = start_cycle is None
            for code, _ in changed:
                for index in registers_of.get(code, ()):
                    if register_last[index] != cycle:
                        register_last[index] = cycle
                        register_busy[index] += 1
                        if idle:
                            register_idle[index] += 1
                        group = registers[index]["group"]
                        if group_last[group] != cycle:
                            group_last[group] = cycle
                            group_busy[group] += 1
                            if idle:
                                group_idle[group] += 1

        note("reading the dump")
        for raw in vcd:
            lines += 1
            if lines == report_at:
                note(f"{lines // 1_000_000} M lines read, cycle {cycle}")
                report_at += 10_000_000
            head = raw[:1]
            if head == b"#":
                if changed:
                    settle()
                    changed = []
                now = int(raw[1:])
                continue
            if head == b"b" or head == b"r":
                value, _, code = raw[1:].strip().decode().partition(" ")
            elif head in (b"0", b"1", b"x", b"z", b"X", b"Z"):
                value, code = head.decode().lower(), raw[1:].strip().decode()
            else:
                continue
            if code not in watched:
                continue
            old = values.get(code)
            if old == value or (old is not None and old.lstrip("0") == value.lstrip("0")):
                continue
            values[code] = value
            changed.append((code, old))
        if changed:
            settle()
        last_cycle = cycle

    if not args.keep_vcd:
        os.remove(args.vcd)

    # Check the windows
    if first_cycle is None:
        fail(f"{args.release} never rose")
    if start_cycle is None:
        fail(f"{args.start} never rose after the reset")
    busy_cycles = last_cycle - first_cycle + 1
    idle_cycles = start_cycle - first_cycle
    if busy_cycles < 1000 or idle_cycles < 1:
        fail(f"windows of {busy_cycles} and {idle_cycles} cycles are too short to measure")
    note(f"{lines} lines, {busy_cycles} clk cycles from the reset release to the end, "
         f"{idle_cycles} of them before the START write")

    if not any(group_busy):
        fail("no register changed in the busy window")

    # Name each group's clock by its rising edges
    names = {tuple(edges[code]): name for name, code in references.items()}
    for group in groups:
        name = names.get(tuple(edges[group["clock_code"]]))
        if name is None:
            fail(f"the clock of {group['where']} in {group['path']} matches none of {', '.join(references)}")
        group["clock"] = name

    # Write the table
    def level(path):
        top = path[len(args.root) + 1:].split(".")[0].split("[")[0]
        child = modules[design["top"]]["instances"].get(top)
        return LEVELS.get(child, design["top"])

    commit = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"], capture_output=True, text=True).stdout.strip()
    rows = []
    for index, group in enumerate(groups):
        group["busy_count"] = group_busy[index]
        group["busy"] = group_busy[index] / busy_cycles
        group["idle"] = group_idle[index] / idle_cycles
        group["level"] = level(group["path"])
        rows.append([group["level"], group["path"], group["where"], group["clock"], group["width"],
                     group["busy"], group["idle"], "group"])
        for register_index in group["registers"]:
            register = registers[register_index]
            register["busy"] = register_busy[register_index] / busy_cycles
            register["idle"] = register_idle[register_index] / idle_cycles
            rows.append([group["level"], group["path"], f"{group['where']}/{register['name']}", group["clock"],
                         register["width"], register["busy"], register["idle"], "register"])
    Path(args.table).parent.mkdir(parents=True, exist_ok=True)
    with open(args.table, "w") as table:
        table.write(f"# made by scripts/register_loads.py (make register-loads) on the RTL of commit {commit}, from the "
                    f"bench's workload run; {busy_cycles} busy and {idle_cycles} idle clk cycles\n")
        table.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            table.write("\t".join(str(item) if not isinstance(item, float) else f"{item:.6f}" for item in row[:7]) + "\n")
    note(f"{len(rows)} rows in {args.table}")

    write_summary(args.summary, groups, registers, busy_cycles, idle_cycles, commit, command)
    note(f"summary in {args.summary}")
    note("PASS")


def write_summary(path, groups, registers, busy_cycles, idle_cycles, commit, command):
    def saved(selection, key):
        return sum(group["width"] * (1 - group[key]) for group in selection)

    def share(value):
        return f"{100 * value:.2f}%"

    def group_rows(selection):
        rows = ["| Instance | Block | Clock | Width | Busy share | Idle share |", "|---|---|---|---:|---:|---:|"]
        for group in selection:
            rows.append(f"| {group['path']} | {group['where']} | {group['clock']} | {group['width']} | "
                        f"{share(group['busy'])} | {share(group['idle'])} |")
        return rows

    flops = sum(group["width"] for group in groups)
    synchronizers = sum(group["width"] for group in groups if group["module"] in ("reset_sync", "sync_2ff"))
    lines = [
        "# Register load shares of the workload",
        "",
        f"The RTL holds {flops} flops in {len(registers)} registers, which its always_ff blocks assign "
        f"in {len(groups)} groups. A group is one always_ff block in one instance or generate scope. "
        f"Without the {synchronizers} synchronizer flops, which are not scanned, that is the scan chains' "
        f"count less their spare flops.",
        "",
        f"The figures come from scripts/register_loads.py (make register-loads) on the RTL of commit {commit}, "
        f"from the bench's workload run. The busy window holds the {busy_cycles} clk cycles from the release of "
        f"por_n to the end of the run, and the idle window the {idle_cycles} cycles from that release to the "
        "START write, in which the settings are programmed and no frame runs.",
        "",
        "A share is the fraction of clk cycles in which the value changes, so it is a lower bound of the load "
        "share, because a load of an equal value is not seen. A group changes in a cycle in which any of its "
        "bits changes. A reg_clk group can change in at most half of the clk cycles. Saved flops are the "
        "flops weighted by one minus the share, which is what a perfect clock gate on every group would save "
        "in flop-cycles per cycle.",
        "",
        "## Levels",
        "",
        "| Level | Instance | Flops | Saved flops, busy | Saved flops, idle |",
        "|---|---|---:|---:|---:|",
    ]
    by_root = defaultdict(list)
    for group in groups:
        root = group["path"].split(".")[2] if group["level"] != "dsc_top" else "own logic"
        by_root[group["level"], root].append(group)
    for (level, root), selection in sorted(by_root.items()):
        width = sum(group["width"] for group in selection)
        lines.append(f"| {level} | {root} | {width} | {saved(selection, 'busy'):.0f} | {saved(selection, 'idle'):.0f} |")
    lines.append(f"| all | | {flops} | {saved(groups, 'busy'):.0f} | {saved(groups, 'idle'):.0f} |")

    # Compare the encoders group by group
    by_relative = defaultdict(list)
    for group in groups:
        if group["level"] == "dsc_enc":
            relative = ".".join(group["path"].split(".")[3:])
            by_relative[relative, group["where"]].append(group)
    spreads = sorted(((max(g["busy"] for g in entries) - min(g["busy"] for g in entries), key, entries)
                      for key, entries in by_relative.items()), key=lambda item: -item[0])
    lines += ["", "The four encoders differ by at most "
              f"{100 * spreads[0][0]:.1f} points of busy share in any group. The largest differences are these.", "",
              "| Group in each encoder | Block | Width | u_enc0 | u_enc1 | u_enc2 | u_enc3 |",
              "|---|---|---:|---:|---:|---:|---:|"]
    for spread, (relative, where), entries in spreads[:5]:
        ordered = sorted(entries, key=lambda group: group["path"])
        lines.append(f"| {relative or '(top of dsc_enc)'} | {where} | {entries[0]['width']} | "
                     + " | ".join(share(group["busy"]) for group in ordered) + " |")

    chosen = [group for group in groups if group["level"] != "dsc_enc" or ".u_enc0" in group["path"]]
    lines += ["", "## Modules", "", "The encoder is counted once, as u_enc0.", "",
              "| Level | Module | Flops | Saved flops, busy | Saved flops, idle |", "|---|---|---:|---:|---:|"]
    by_module = defaultdict(list)
    for group in chosen:
        by_module[group["level"], group["module"]].append(group)
    for (level, module), selection in sorted(by_module.items()):
        lines.append(f"| {level} | {module} | {sum(group['width'] for group in selection)} | "
                     f"{saved(selection, 'busy'):.0f} | {saved(selection, 'idle'):.0f} |")

    lines += ["", "## Largest groups", "", "The encoder's groups are those of u_enc0.", ""]
    lines += group_rows(sorted(chosen, key=lambda group: (-group["width"], group["path"]))[:30])

    every = sorted((group for group in chosen if group["busy"] >= 0.99), key=lambda group: -group["width"])
    exact = sum(1 for group in every if group["busy_count"] == busy_cycles)
    lines += ["", "## Groups that load in every cycle", "",
              f"These {len(every)} groups change in 99% or more of the busy cycles, {exact} of them in every one.", ""]
    lines += group_rows(every)

    # Blocks whose registers load at different rates
    mixed = []
    for group in chosen:
        members = [registers[index] for index in group["registers"]]
        apart = sum(register["width"] * (1 - register["busy"]) for register in members)
        gain = apart - group["width"] * (1 - group["busy"])
        if len(members) > 1 and gain >= 8:
            mixed.append((gain, group, members))
    mixed.sort(key=lambda item: -item[0])
    lines += ["", "## Blocks that mix registers", "",
              f"In these {len(mixed)} blocks a gate on each register would save at least 8 more flops in the busy "
              "window than one gate on the block. The table gives the registers of the ten largest gains.", "",
              "| Instance | Block | Gain | Register | Width | Busy share |", "|---|---|---:|---|---:|---:|"]
    for gain, group, members in mixed[:10]:
        for register in sorted(members, key=lambda register: -register["width"]):
            lines.append(f"| {group['path']} | {group['where']} | {gain:.0f} | {register['name']} | "
                         f"{register['width']} | {share(register['busy'])} |")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
