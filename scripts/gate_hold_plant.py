#!/usr/bin/env python3
# Move one flop behind a clock gate in a copy of a netlist

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_hold import Connections, behind, find_gates, read_netlist, reference, shown_name  # noqa: E402


def fail(message):
    print(f"gate hold plant: FAIL, {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flop", required=True, help="register name of the flop, as the netlist keeps it")
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    # Find the level's gates and the one with the most flops behind it
    modules = {}
    defined = read_netlist(args.source, modules)
    children = {instance.master for module in defined for instance in modules[module].instances}
    roots = [module for module in defined if module not in children]
    if len(roots) != 1:
        fail(f"{args.source} holds {len(roots)} top modules")
    level = modules[roots[0]]
    connections = {name: Connections(module) for name, module in modules.items()}
    every = find_gates(modules, level.name, connections, set(defined))
    by_instance = {(tuple(path), instance.name): (module, path, instance, result)
                   for module, path, instance, result in every}
    found = [gate for gate in every if not gate[1]]
    if not found:
        fail(f"no clock gate in the top module of {args.source}")
    gate = max(found, key=lambda entry: len(behind(entry, by_instance)[0]))
    gate_instance = gate[2]
    held = {flop.name for path, _, flop in behind(gate, by_instance)[0] if not path}

    # Find the flop by its register name
    pattern = re.compile(r"^\\?" + re.escape(args.flop) + r"(\[\d+\])*(\$\S*)?$")
    flops = [instance for instance in level.instances if pattern.match(instance.name) and "CLK" in instance.pins]
    if len(flops) != 1:
        fail(f"{len(flops)} flops of {level.name} are named {args.flop}, not one")
    flop = flops[0]
    if flop.name in held:
        fail(f"{shown_name([], flop.name)} is already behind {shown_name([], gate_instance.name)}")

    # Put the gate's output on the flop's clock pin
    gated_clock = reference([], "".join(gate_instance.pins["GCLK"]))
    text = Path(args.source).read_text()
    header = re.compile(re.escape(flop.master) + r"\s+" + re.escape(flop.name) + r"\s*\(")
    start = header.search(text)
    if start is None:
        fail(f"cannot find the text of {flop.name}")
    end = text.index(";", start.end())
    body, count = re.subn(r"\.CLK\(\s*[^)]*?\s*\)", f".CLK({gated_clock})", text[start.end():end])
    if count != 1:
        fail(f"{flop.name} has {count} clock pins")
    Path(args.copy).parent.mkdir(parents=True, exist_ok=True)
    Path(args.copy).write_text(text[:start.end()] + body + text[end:])
    before = " ".join(flop.pins["CLK"])
    print(f"gate hold plant: {shown_name([], flop.name)} moved from {before} to {gated_clock.strip()}, the output of "
          f"{shown_name([], gate_instance.name)} with {len(held)} flops, in {args.copy}", flush=True)


if __name__ == "__main__":
    main()
