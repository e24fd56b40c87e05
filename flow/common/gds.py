# Stream a routed level to GDS

import fnmatch
import os
import sys

import klayout.db as db


def main():
    def_file = os.environ["DEF"]
    out_file = os.environ["GDS"]
    top = os.environ["TOP"]

    # Reader settings from the platform's technology
    # Its LEF paths count from the DEF's folder, so the LEFs are given with whole paths.
    tech = db.Technology()
    tech.load(os.environ["LAYER_TECH"])
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
    config.read_lef_with_def = False

    # Leave out placement blockages, which the layer map gives no layer and the reader puts on a layer of its own
    config.produce_placement_blockages = False
    config.produce_regions = False

    # Take each cell's layout from the cell libraries, and LEF views for the rest
    libraries = []
    for path in os.environ["CELL_GDS"].split():
        library = db.Layout()
        library.read(path)
        libraries.append(library)
        print(f"gds: cell library {path}, {library.cells()} cells", flush=True)
    config.macro_resolution_mode = 0
    config.macro_layouts = libraries
    options.lefdef_config = config

    # Read the DEF and check that every cell was found
    layout = db.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"gds: no cell {top} in {def_file}")
    known = set()
    for library in libraries:
        known.update(library.cell(index).name for index in range(library.cells()))
    # SRAMs without a layout of their own stay black boxes
    black_boxes = os.environ.get("BLACK_BOXES", "").split()
    missing = []
    for index in top_cell.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and cell.name not in known:
            if any(fnmatch.fnmatch(cell.name, pattern) for pattern in black_boxes):
                print(f"gds: {cell.name} stays a black box", flush=True)
            else:
                missing.append(cell.name)
    print(f"gds: {top} holds {len(list(top_cell.each_inst()))} instances of {len(top_cell.called_cells())} cells", flush=True)
    if missing:
        sys.exit(f"gds: cells without layout: {' '.join(sorted(missing))}")

    # Write the merged layout
    layout.write(out_file)
    print(f"gds: written {out_file}", flush=True)


if __name__ == "__main__":
    main()
