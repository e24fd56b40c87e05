"""Mask list of an ECO: the layers on which two GDS files differ, and whether any base layer changed"""

import argparse
import re
import sys

import klayout.db as kdb


def fail(message):
    print(f"mask compare: FAIL, {message}")
    sys.exit(1)


def layer_names(path):
    """Names of the kit's layers from its KLayout layer properties, keyed by (layer, datatype)"""
    names = {}
    text = open(path).read()
    for number, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)[^<]*</name>", text):
        names[(int(number), int(datatype))] = name
    if not names:
        fail(f"no layer names in {path}")
    return names


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    return layout


def cell_shapes(layout, cell, layer):
    region = kdb.Region(cell.shapes(layer))
    texts = sorted((text.string, text.x, text.y) for text in kdb.Texts(cell.shapes(layer)).each())
    return region, texts


def instances(cell):
    """Each instance as the name of its cell and its transformation and array, in a fixed order"""
    rows = []
    for instance in cell.each_inst():
        rows.append((instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b)))
    return sorted(rows)


def subtree_layers(layout, cell, cache):
    """Layers with shapes in a cell or below it"""
    if cell.cell_index() in cache:
        return cache[cell.cell_index()]
    found = {index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
    for child in cell.each_child_cell():
        found |= subtree_layers(layout, layout.cell(child), cache)
    cache[cell.cell_index()] = found
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the released design")
    parser.add_argument("--after", required=True, help="GDS after the ECO")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties, for the names")
    parser.add_argument("--report", required=True, help="mask list to write")
    arguments = parser.parse_args()

    names = layer_names(arguments.layers)
    before = read(arguments.before)
    after = read(arguments.after)
    print(f"mask compare: {arguments.before} against {arguments.after}")

    # Pair the layers of both files by layer and datatype
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    changed = {}

    def note(key, cell_name, what):
        changed.setdefault(key, []).append(f"{cell_name}: {what}")

    # Compare every cell's own shapes, layer by layer, and its instances
    before_cells = {cell.name: cell for cell in before.each_cell()}
    after_cells = {cell.name: cell for cell in after.each_cell()}
    before_cache = {}
    after_cache = {}
    for name in sorted(set(before_cells) | set(after_cells)):
        old = before_cells.get(name)
        new = after_cells.get(name)
        if old is None or new is None:
            present = new if old is None else old
            layout = after if old is None else before
            for index in subtree_layers(layout, present, after_cache if old is None else before_cache):
                info = layout.get_info(index)
                note((info.layer, info.datatype), name, "cell only in one file")
            continue
        for key in sorted(keys):
            old_index = before.find_layer(key[0], key[1])
            new_index = after.find_layer(key[0], key[1])
            old_region, old_texts = cell_shapes(before, old, old_index) if old_index is not None else (kdb.Region(), [])
            new_region, new_texts = cell_shapes(after, new, new_index) if new_index is not None else (kdb.Region(), [])
            difference = old_region ^ new_region
            if not difference.is_empty():
                note(key, name, f"{difference.area() / 1e6:.4f} um2 of shapes differ")
            elif old_texts != new_texts:
                note(key, name, "labels differ")
        old_instances = instances(old)
        new_instances = instances(new)
        if old_instances == new_instances:
            continue

        # Compare the drawn shapes under every instance that differs, flattened and merged layer by layer,
        # since a via's enclosure can fall on metal that is already drawn there
        area = kdb.Region()
        for layout, cell, rows in ((before, old, set(old_instances) - set(new_instances)), (after, new, set(new_instances) - set(old_instances))):
            for instance in cell.each_inst():
                row = (instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb, str(instance.a), str(instance.b))
                if row in rows:
                    area.insert(instance.bbox())
        area.merge()
        for key in sorted(keys):
            drawn = []
            for layout, cell in ((before, old), (after, new)):
                index = layout.find_layer(key[0], key[1])
                region = kdb.Region()
                if index is not None:
                    for box in area.each():
                        region += kdb.Region(layout.begin_shapes_touching(cell.cell_index(), index, box.bbox())) & kdb.Region(box)
                drawn.append(region.merged())
            difference = drawn[0] ^ drawn[1]
            if not difference.is_empty():
                note(key, name, f"{difference.area() / 1e6:.4f} um2 differ where instances differ")

    # Base layers are every layer below the first metal
    routing = re.compile(r"^(M[1-9]|V[1-9]|Pad)$")
    rows = []
    base_changed = []
    for key in sorted(keys):
        name = names.get(key, "unnamed")
        base = not routing.match(name)
        state = "changed" if key in changed else "unchanged"
        rows.append((key, name, "base" if base else "metal", state))
        if base and key in changed:
            base_changed.append(key)

    with open(arguments.report, "w") as report:
        report.write(f"# Mask list: {arguments.after} against {arguments.before}\n")
        report.write("# written by scripts/mask_compare.py: each cell's own shapes compared layer by layer, and the drawn layers under instances that differ\n")
        report.write(f"{'layer':>9} {'name':8} {'kind':6} state\n")
        for key, name, kind, state in rows:
            report.write(f"{key[0]:>5}/{key[1]:<3} {name:8} {kind:6} {state}\n")
        report.write("\n")
        for key in sorted(changed):
            for line in changed[key][:5]:
                report.write(f"# {key[0]}/{key[1]} {names.get(key, 'unnamed')}: {line}\n")
            if len(changed[key]) > 5:
                report.write(f"# {key[0]}/{key[1]} {names.get(key, 'unnamed')}: {len(changed[key]) - 5} more cells\n")

    metal_changed = sorted({names.get(key, "unnamed") for key in changed if key not in base_changed})
    print(f"mask compare: {len(keys)} layers, changed: {' '.join(metal_changed) if metal_changed else 'none'}")
    print(f"mask compare: written {arguments.report}")
    if base_changed:
        fail("base layers changed: " + " ".join(f"{key[0]}/{key[1]} {names.get(key, 'unnamed')}" for key in base_changed))
    print("mask compare: every base layer unchanged")


if __name__ == "__main__":
    main()
