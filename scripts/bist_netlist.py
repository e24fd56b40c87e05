#!/usr/bin/env python3
# Memory BIST on the routed netlists

import argparse
import os
import re
import sys
import threading
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from annotation import judge_annotation, judge_checks  # noqa: E402
from scan_chains import SRAM_MODELS, annotated_settings, cell_models, halt, launch  # noqa: E402
from scan_chains import physical_models as empty_models  # noqa: E402
from slvt_share import INSTANCE, KEYWORDS  # noqa: E402

HARNESS = "scripts/bist_netlist_tb.sv"
SRAMS = 20
MACRO = re.compile(r"^fakeram_256x(64|128)$")

INSTANCE_LINE = re.compile(r"bist netlist: instance (\S+(?: \S+)*) number (-?\d+)$")
MODELS_LINE = re.compile(r"bist netlist: sram (\d+) models (\d+)$")
RESET_LINE = re.compile(r"bist netlist: reset state mbist_done (\S) mbist_fail (\S{5}) scan_out (\S{8})")
QUIET = re.compile(r"bist netlist: (instance|sram \d+ models)")
UNKNOWN_FAIL = re.compile(r"bist netlist: mbist_fail unknown (\d+) times after the resets")
PASS_LINE = re.compile(r"bist netlist: pass (\d+) sram (-?\d+) done after (\d+) test-clock cycles "
                       r"mbist_fail ([0-9a-fA-FxXzZ]{5}) held (\d)")


def counted(number, word, plural):
    return f"{number} {word if number == 1 else plural}"


def fail(message):
    print(f"bist netlist: FAIL, {message}", flush=True)
    sys.exit(1)


# Number of each SRAM by its partition instance and wrapper, as the test-port numbering gives it
def documented_number(partition, wrapper):
    if partition == "u_fetch":
        return {"u_bank0": 0, "u_bank1": 1}.get(wrapper)
    lane = re.fullmatch(r"u_enc([0-3])", partition or "")
    if lane:
        order = {"u_line_a": 0, "u_line_b": 1, "u_rate_a": 2, "u_rate_b": 3}
        return 2 + 4 * int(lane.group(1)) + order[wrapper] if wrapper in order else None
    if partition is None:
        return {"u_packet_buf0": 18, "u_packet_buf1": 19}.get(wrapper)
    return None


# Width of each wrapper's SRAM
def documented_width(wrapper):
    return "64" if wrapper.startswith(("u_line_", "u_packet_buf")) else "128"


# Read each module's instances as master and name
def read_instances(path, modules):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    current = None
    for line in text.splitlines():
        header = re.match(r"^\s*module\s+(\\\S+|[\w$]+)", line)
        if header:
            current = header.group(1)
            modules[current] = []
            continue
        if re.match(r"^\s*endmodule\b", line):
            current = None
            continue
        found = INSTANCE.match(line)
        if found and current is not None and found.group(1) not in KEYWORDS:
            modules[current].append((found.group(1), found.group(2)))


# Find every SRAM macro below the top, with the partition instance that holds it
def find_srams(module, modules, path, partition, found):
    for master, name in modules[module]:
        if MACRO.match(master):
            found.append((path + [name], partition, master))
        elif master in modules:
            find_srams(master, modules, path + [name], partition or name, found)


# The wrapper is the name in front of the macro's own name, whether flattened with dots or kept as hierarchy
def wrapper_of(path):
    parts = [part for name in path for part in name.lstrip("\\").split(".")]
    return parts[-2] if len(parts) >= 2 else ""


# Empty models of the LVT and SLVT tap and fill cells, which the kit gives only as RVT
def physical_models(platform, models_dir):
    try:
        return empty_models(platform, Path(models_dir))
    except ValueError as error:
        fail(str(error))


def parse_fault(text):
    try:
        sram, address, bit, value, first_read = (int(part) for part in text.split(":"))
    except ValueError:
        fail(f"fault {text} is not SRAM:ADDRESS:BIT:VALUE:FIRST_READ")
    if not 0 <= sram < SRAMS or not 0 <= address < 256 or value not in (0, 1) or first_read < 1:
        fail(f"fault {text} is out of range")
    return sram, address, bit, value, first_read


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="dsc_top")
    parser.add_argument("--work", required=True, help="folder for the file list, settings and log")
    parser.add_argument("--models", required=True, help="folder outside the project for the run-time cell models")
    parser.add_argument("--faults", nargs="*", default=[], metavar="SRAM:ADDRESS:BIT:VALUE:FIRST_READ")
    parser.add_argument("--no-clean-pass", action="store_true", help="leave out the pass without a fault")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--period-ps", type=int, default=1176, help="core clock period of the grade")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--sdf", nargs="*", default=[], metavar="LEVEL=FILE", help="delays of each level, for a timed run")
    parser.add_argument("--triplet", choices=["min", "max"], default="max", help="delays that a timed run takes")
    parser.add_argument("--sram-derate", type=float, default=1.0, help="derate of the SRAMs' clock-to-output delay")
    parser.add_argument("--checks", help="table of the timing-check violations of a timed run")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        fail("no simulator command")
    platform = os.environ.get("FLOW_HOME", "") + "/platforms/asap7"
    faults = [parse_fault(text) for text in args.faults]
    passes = ([] if args.no_clean_pass else [(-1, 0, 0, 0, 1)]) + faults
    expected = ([] if args.no_clean_pass else [0]) + [1 << fault[0] for fault in faults]
    if not passes:
        fail("no pass to run")
    timed = bool(args.sdf)
    if timed:
        print(f"bist netlist: timed simulation with the {args.triplet} delays of the routed levels and the cells' "
              f"timing checks; setup and hold at the SRAM pins are not checked here and rest on sign-off", flush=True)
    else:
        print("bist netlist: zero-delay simulation with the cells' timing left out and no back-annotated delays, "
              "so it shows function only; the BIST paths' timing at 850 MHz is that of the mbist mode's sign-off",
              flush=True)

    # Find the SRAMs and their documented numbers
    modules = {}
    for name in args.netlists:
        path = Path(name)
        if not path.is_file():
            fail(f"{name} is missing")
        read_instances(path, modules)
        print(f"bist netlist: read {name}", flush=True)
    if args.top not in modules:
        fail(f"no module {args.top} in the netlists")
    srams = []
    find_srams(args.top, modules, [], None, srams)
    numbered = {}
    for path, partition, master in srams:
        wrapper = wrapper_of(path)
        number = documented_number(partition, wrapper)
        shown = ".".join(path)
        if number is None:
            fail(f"SRAM {shown} ({master}) has no number in the test-port numbering")
        if number in numbered:
            fail(f"SRAM {shown} and {numbered[number][0]} both take number {number}")
        if master != f"fakeram_256x{documented_width(wrapper)}":
            fail(f"SRAM {shown} is a {master}, the wrapper {wrapper} holds a 256x{documented_width(wrapper)}")
        numbered[number] = (shown, path, master)
    if sorted(numbered) != list(range(SRAMS)):
        missing = sorted(set(range(SRAMS)) - set(numbered))
        fail(f"{len(numbered)} SRAMs in the netlists of {SRAMS}, missing {' '.join(map(str, missing))}")
    for number in range(SRAMS):
        print(f"bist netlist: sram {number:2d} is {numbered[number][0]} ({numbered[number][2]})", flush=True)
    for sram, _, bit, _, _ in faults:
        width = int(numbered[sram][2].rsplit("x", 1)[1])
        if not 0 <= bit < width:
            fail(f"fault bit {bit} lies outside the {width} bits of SRAM {sram}")

    # Write the settings and the file list
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    shows = []
    for number, (shown, path, _) in sorted(numbered.items()):
        reference = ".".join(f"{name} " if name.startswith("\\") else name for name in ["dut"] + path)
        label = shown.replace("\\", "\\\\")
        shows.append(f'show_instance("{label}", {reference}.number);')
    settings = work / "bist_settings.sv"
    lines = [
        f"`define BIST_PASSES {len(passes)}",
        f"`define BIST_CLOCK_PERIOD {args.period_ps}ps",
        "`define BIST_SRAM '{" + ", ".join(str(p[0]) for p in passes) + "}",
        "`define BIST_ADDRESS '{" + ", ".join(str(p[1]) for p in passes) + "}",
        "`define BIST_BIT '{" + ", ".join(str(p[2]) for p in passes) + "}",
        "`define BIST_VALUE '{" + ", ".join(str(p[3]) for p in passes) + "}",
        "`define BIST_FIRST_READ '{" + ", ".join(str(p[4]) for p in passes) + "}",
        "`define BIST_INSTANCES " + " \\\n  ".join(shows),
    ]
    expected_annotation = {}
    if timed:
        try:
            sram_lines, expected_annotation, notes = annotated_settings(args, platform, args.top, "bist_netlist_tb.dut",
                                                                        work)
        except (OSError, ValueError) as error:
            fail(str(error))
        lines += sram_lines + ["`define BIST_TIMED"]
        for note in notes:
            print(f"bist netlist: {note}", flush=True)
    settings.write_text("\n".join(lines) + "\n")
    models_dir = Path(args.models)
    models = cell_models(platform, models_dir, timed) + physical_models(platform, models_dir)
    sources = [str(settings)] + models + SRAM_MODELS + args.netlists + [HARNESS]
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        fail(f"missing sources: {' '.join(missing)}")
    file_list = work / "bist_files.f"
    file_list.write_text("".join(f"{source}\n" for source in sources))
    runs = counted(len(passes), "BIST pass", "BIST passes")
    print(f"bist netlist: {len(sources)} sources in {file_list}, {runs}, core clock {args.period_ps} ps", flush=True)

    # Run the passes
    log_path = work / "bist_netlist.log"
    print(f"bist netlist: running {' '.join(command)}", flush=True)
    start = time.monotonic()
    shown_numbers = {}
    models = {}
    results = {}
    reset_state = None
    unknown_fail = None
    reports = []
    done = False
    with open(log_path, "w") as log:
        process = launch(command)
        # Kill a run that goes past the time-out, even a silent one
        timer = threading.Timer(args.timeout, halt, [process])
        timer.start()
        for line in process.stdout:
            log.write(line)
            line = line.rstrip()
            if line.startswith(("annotation:", "timing checks:")):
                reports.append(line)
            if ("bist netlist:" in line and not QUIET.search(line)) or "error" in line.lower() \
                    or "no SRAM number" in line or line.startswith(("annotation:", "timing checks:")):
                print(f"{line} [{time.monotonic() - start:.0f} s]", flush=True)
            found = UNKNOWN_FAIL.search(line)
            if found:
                unknown_fail = int(found.group(1))
            found = INSTANCE_LINE.search(line)
            if found:
                shown_numbers[found.group(1)] = int(found.group(2))
            found = MODELS_LINE.search(line)
            if found:
                models[int(found.group(1))] = int(found.group(2))
            found = RESET_LINE.search(line)
            if found:
                reset_state = found.groups()
            found = PASS_LINE.search(line)
            if found:
                results[int(found.group(1))] = (int(found.group(2)), int(found.group(3)), found.group(4).lower(),
                                                found.group(5) == "1")
            if line.endswith("bist netlist: done"):
                done = True
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    seconds = time.monotonic() - start
    if timed_out:
        fail(f"time-out after {args.timeout} s, log in {log_path}")
    if status != 0 or not done:
        fail(f"the simulation ended with status {status} before its end, log in {log_path}")

    # Judge the numbering of the models against the netlists' instance paths
    misses = []
    for number, (shown, _, _) in sorted(numbered.items()):
        model_number = shown_numbers.get(shown)
        if model_number is None:
            misses.append(f"SRAM {number} ({shown}) reported no model number")
        elif model_number != number:
            misses.append(f"the model of {shown} takes number {model_number}, the numbering gives {number}")
    for number in range(SRAMS):
        if models.get(number) != 1:
            misses.append(f"SRAM number {number} has {models.get(number, 'no')} models, not exactly one")
    if not misses:
        print(f"bist netlist: the {SRAMS} SRAM models take the numbers of their instance paths", flush=True)

    # Judge the outputs after the reset sequence
    if reset_state is None:
        misses.append("no reset state reported")
    elif reset_state != ("0", "00000", "00000000"):
        misses.append(f"after the resets mbist_done {reset_state[0]} mbist_fail {reset_state[1]} "
                      f"scan_out {reset_state[2]}, not all 0")
    else:
        print("bist netlist: mbist_done, mbist_fail and scan_out at 0 after the resets", flush=True)

    # Judge mbist_fail between the resets and the end
    if unknown_fail is None:
        misses.append("no count of unknown mbist_fail values reported")
    elif unknown_fail:
        misses.append(f"mbist_fail unknown {unknown_fail} times after the resets")

    # Judge each pass against the one fail bit it should raise
    for index, (fault, want) in enumerate(zip(passes, expected)):
        result = results.get(index)
        label = "no fault" if fault[0] < 0 else f"SRAM {fault[0]} stuck at {fault[3]}"
        if result is None:
            misses.append(f"pass {index} ({label}) gave no result")
            continue
        sram, cycles, text, held = result
        if sram != fault[0]:
            misses.append(f"pass {index} ({label}) reported SRAM {sram}")
            continue
        if "x" in text or "z" in text:
            misses.append(f"pass {index} ({label}) mbist_fail {text} unknown")
            continue
        value = int(text, 16)
        if value != want:
            got = " ".join(str(n) for n in range(SRAMS) if value >> n & 1) or "none"
            misses.append(f"pass {index} ({label}) mbist_fail {value:05x}, failing SRAMs {got}, expected {want:05x}")
        elif not held:
            misses.append(f"pass {index} ({label}) mbist_done or mbist_fail moved after done")
        else:
            print(f"bist netlist: pass {index} ({label}) mbist_fail {value:05x} as expected, "
                  f"done after {cycles} test-clock cycles", flush=True)

    # Judge the annotation and the cells' timing checks of a timed run
    if timed:
        misses += judge_annotation(reports, expected_annotation)
        check_misses, details = judge_checks(reports, args.checks)
        misses += check_misses
        if not check_misses:
            print("bist netlist: no timing-check violation", flush=True)
        for detail in details:
            print(f"bist netlist: {detail}", flush=True)
    for miss in misses:
        print(f"bist netlist: {miss}", flush=True)
    if misses:
        scope = "the numbering, the annotation or the timing checks" if timed else "the numbering"
        fail(f"{counted(len(misses), 'miss', 'misses')} in {runs} and {scope}, log in {log_path}")
    kind = f" with {args.triplet} delays and no timing-check violation" if timed else ""
    print(f"bist netlist: PASS, {runs} on the {SRAMS} SRAMs of the netlists{kind}, "
          f"each with exactly the expected fail bits, {seconds:.0f} s", flush=True)


if __name__ == "__main__":
    main()
