#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's layer map and the cells' own layouts.

Run as: klayout -zz -r scripts/merge_gds.py -rd design=IN.def -rd out=OUT.gds
    -rd tech=KIT.lyt -rd lefs="TECH.lef CELLS.lef .." -rd gds="CELLS.gds .."
Standard cells keep their instances and take their layout from the kit's GDS.
A macro without a layout (the SRAM abstracts) stays an empty cell of its
name, which the layout checks treat as a black box.
"""

import sys

import pya


def main():
    names = ("design", "out", "tech", "lefs", "gds")
    missing = [name for name in names if name not in globals()]
    if missing:
        print(f"merge_gds.py: missing -rd {', '.join(missing)}", file=sys.stderr)
        return 2

    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs.split()
    config.read_lef_with_def = False
    config.macro_layout_files = gds.split()

    layout = pya.Layout()
    layout.read(design, options)
    top = layout.top_cell()
    if top is None:
        print(f"merge_gds.py: no top cell in {design}", file=sys.stderr)
        return 1

    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty()})
    print(f"merge_gds.py: {top.name}, {layout.cells()} cells, empty: {', '.join(empty) or 'none'}")
    layout.write(out)
    return 0


sys.exit(main())
