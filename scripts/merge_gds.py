#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's layer map and the cells' own layouts.

Run as: klayout -zz -r scripts/merge_gds.py -rd design=IN.def -rd out=OUT.gds
    -rd tech=KIT.lyt -rd lefs="TECH.lef CELLS.lef .." -rd gds="CELLS.gds .."
Standard cells keep their instances and take their layout from the kit's GDS.
A macro without a layout (the SRAM abstracts) stays an empty cell of its
name, which the layout checks treat as a black box.
"""

import os
import sys

import pya


def main():
    names = ("design", "out", "tech", "lefs", "gds")
    missing = [name for name in names if name not in globals()]
    if missing:
        print(f"merge_gds.py: missing -rd {', '.join(missing)}", file=sys.stderr)
        return 2

    # The reader takes relative paths from the DEF's folder, so every file is
    # named by its full path, and one that is missing stops the merge
    lef_files = [os.path.abspath(path) for path in lefs.split()]
    gds_files = [os.path.abspath(path) for path in gds.split()]
    absent = [path for path in lef_files + gds_files if not os.path.isfile(path)]
    if absent:
        print(f"merge_gds.py: no such file: {', '.join(absent)}", file=sys.stderr)
        return 1

    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lef_files
    config.read_lef_with_def = False
    config.macro_layout_files = gds_files

    layout = pya.Layout()
    layout.read(design, options)
    top = layout.top_cell()
    if top is None:
        print(f"merge_gds.py: no top cell in {design}", file=sys.stderr)
        return 1

    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty()})
    print(f"merge_gds.py: {top.name}, {layout.cells()} cells, empty: {', '.join(empty) or 'none'}")

    # A cell that one of the given layouts holds must not stay empty
    drawn = set()
    for path in gds_files:
        source = pya.Layout()
        source.read(path)
        drawn.update(cell.name for cell in source.top_cells())
    lost = sorted(drawn.intersection(empty))
    if lost:
        print(f"merge_gds.py: no layout taken for {', '.join(lost)}", file=sys.stderr)
        return 1

    # No time stamps, so that the same layout gives the same file
    save = pya.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(out, save)
    return 0


sys.exit(main())
