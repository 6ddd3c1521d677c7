#!/usr/bin/env python3
"""Picture of a finished level from its merged GDS, for the README."""

import argparse
import hashlib
import re
import struct
import sys
import zlib
from pathlib import Path

import klayout.db as db
import numpy as np

PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SUPPLIES = ("VDD", "VSS")

# Colours
BACKGROUND = (12, 14, 20)
DIE_EDGE = (150, 150, 150)
TOP_CELLS = (240, 170, 60)
BLOCK_CELLS = (60, 190, 210)
BLOCK_EDGE = (200, 220, 230)
MEMORY = (150, 120, 230)
MEMORY_EDGE = (225, 215, 255)
GRID_LOWER = (120, 150, 255)
GRID_UPPER = (255, 255, 255)
KEEPOUT = (255, 60, 60)
BUMP = {"VDD": (255, 130, 130), "VSS": (140, 180, 255)}
BUMP_LINE = 2

CELL_OPACITY = 0.95
GRID_OPACITY = 0.22


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", type=Path, help="merged GDS of the level")
    parser.add_argument("png", type=Path, help="picture to write")
    parser.add_argument("--tech", type=Path, required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--lef-dir", type=Path, required=True, help="folder of the macros' LEF files")
    parser.add_argument("--block", action="append", default=[], help="hardened block whose cells take their own colour")
    parser.add_argument("--grid", nargs=2, metavar=("LOWER", "UPPER"), required=True, help="two supply layers to draw")
    parser.add_argument("--bumps", metavar="LAYER", help="pin layer of the bump feeds")
    parser.add_argument("--keepout-def", type=Path, help="DEF whose full-stack routing blockages are keep-outs")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    return parser.parse_args()


def layer_index(layout, layer_map, name):
    """Index in the layout of a layer named in the kit's layer map, or None where no shape uses it."""
    logical = layer_map.logical(db.LayerInfo(name))
    if logical < 0:
        raise SystemExit(f"draw_layout.py: the kit's layer map has no {name}")
    info = layer_map.mapping(logical)
    return layout.find_layer(info.layer, info.datatype)


def macro_sizes(lef_dir, names):
    """SIZE and ORIGIN of each macro in its own LEF, in microns."""
    sizes = {}
    for name in names:
        path = lef_dir / f"{name}.lef"
        if not path.is_file():
            raise SystemExit(f"draw_layout.py: {name} has no layout and no LEF in {lef_dir}")
        text = path.read_text()
        block = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.M | re.S)
        size = block and re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", block.group(1), re.M)
        if not size:
            raise SystemExit(f"draw_layout.py: no SIZE for {name} in {path}")
        origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", block.group(1), re.M)
        offset = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
        sizes[name] = (float(size.group(1)), float(size.group(2)), offset)
    return sizes


def keepouts(def_path):
    """Rectangles that the DEF blocks on every metal layer that its blockages name.

    The GDS holds no trace of a keep-out, so it is read from the DEF.
    """
    scale = None
    layers_of = {}
    inside = False
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "BLOCKAGES":
                inside = True
            elif inside and words[:2] == ["END", "BLOCKAGES"]:
                break
            elif inside and words[:2] == ["-", "LAYER"]:
                rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if not rect:
                    raise SystemExit(f"draw_layout.py: unparsed blockage in {def_path}: {line.strip()}")
                layers_of.setdefault(tuple(int(value) for value in rect.groups()), set()).add(words[2])
    if scale is None:
        raise SystemExit(f"draw_layout.py: no UNITS line in {def_path}")
    metals = {layer for layers in layers_of.values() for layer in layers if re.fullmatch(r"M\d+", layer)}
    return [tuple(value / scale for value in rect) for rect, layers in layers_of.items() if metals and metals <= layers]


class Canvas:
    def __init__(self, die, dbu, width, margin=6):
        self.dbu = dbu
        self.step = -(-die.width() // width)
        self.margin = margin
        self.origin = db.Point(die.left - margin * self.step, die.bottom - margin * self.step)
        self.columns = -(-die.width() // self.step) + 2 * margin
        self.rows = -(-die.height() // self.step) + 2 * margin
        self.pixels = np.empty((self.rows, self.columns, 3))
        self.pixels[:] = BACKGROUND

    def coverage(self, region):
        """Share of each pixel that the region covers, north row first."""
        region = region.merged()
        if region.is_empty():
            return np.zeros((self.rows, self.columns))
        pixel = db.Vector(self.step, self.step)
        areas = np.array(region.rasterize(self.origin, pixel, pixel, self.columns, self.rows))
        return np.clip(areas / float(self.step * self.step), 0.0, 1.0)[::-1]

    def paint(self, share, colour, opacity=1.0):
        alpha = (share * opacity)[..., None]
        self.pixels = self.pixels * (1.0 - alpha) + np.array(colour) * alpha

    def to_pixels(self, x, y):
        column = int(round((x / self.dbu - self.origin.x) / self.step))
        row = self.rows - int(round((y / self.dbu - self.origin.y) / self.step))
        return column, row

    def hatch(self, box, colour, spacing=8, opacity=0.6):
        """Diagonal hatching over a box given in microns."""
        west, north = self.to_pixels(box[0], box[3])
        east, south = self.to_pixels(box[2], box[1])
        rows, columns = np.ogrid[north:south, west:east]
        share = np.zeros((self.rows, self.columns))
        share[north:south, west:east] = (rows + columns) % spacing == 0
        self.paint(share, colour, opacity)

    def outline(self, box, colour, thickness=1):
        """Edges of a box given in microns, drawn inside it."""
        west, north = self.to_pixels(box[0], box[3])
        east, south = self.to_pixels(box[2], box[1])
        west, east = max(west, 0), min(east, self.columns)
        north, south = max(north, 0), min(south, self.rows)
        for band in (
            np.s_[north:north + thickness, west:east],
            np.s_[south - thickness:south, west:east],
            np.s_[north:south, west:west + thickness],
            np.s_[north:south, east - thickness:east],
        ):
            self.pixels[band] = colour

    def write_png(self, path, notes):
        image = np.clip(np.rint(self.pixels), 0, 255).astype(np.uint8)
        raw = b"".join(b"\x00" + row.tobytes() for row in image)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.columns, self.rows, 8, 2, 0, 0, 0)
        text = b"".join(chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1")) for key, value in notes.items())
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + text
                         + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def microns(layout, box):
    return tuple(value * layout.dbu for value in (box.left, box.bottom, box.right, box.top))


def logic_cells(layout, cell, boundary, without):
    """Outlines of the placed logic cells under a cell, leaving out the subtrees of `without`."""
    shapes = db.RecursiveShapeIterator(layout, cell, boundary)
    physical = [each.cell_index() for each in layout.each_cell() if PHYSICAL_CELL.match(each.name)]
    shapes.unselect_cells(physical + [each.cell_index() for each in without])
    return db.Region(shapes)


def placements(layout, top, cells):
    """Each placed instance of the given cells under the top, with its full transformation."""
    found = []
    walk = db.RecursiveInstanceIterator(layout, top)
    walk.targets = [cell.cell_index() for cell in cells]
    while not walk.at_end():
        found.append((layout.cell(walk.inst_cell().cell_index()), walk.trans() * walk.inst_trans()))
        walk.next()
    return found


def supply_region(layout, cell, layer):
    """Shapes of the supply nets on one layer of the level itself."""
    region = db.Region()
    if layer is None:
        return region
    for shape in cell.shapes(layer).each():
        if shape.property(1) in SUPPLIES and (shape.is_box() or shape.is_polygon() or shape.is_path()):
            region.insert(shape.polygon)
    return region


def bump_pads(layout, cell, layer):
    """Square bump pads, rebuilt from the strap pieces under each pad that form the bump's pins."""
    pieces = {}
    for shape in cell.shapes(layer).each():
        net = shape.property(1)
        if net in SUPPLIES:
            box = shape.bbox()
            pieces.setdefault((net, box.bottom, box.top), []).append(box)
    if not pieces:
        return []
    strap = max(box.width() for boxes in pieces.values() for box in boxes)

    # A piece narrower than a strap was cut by the pad's edge, which fixes the
    # pad. With whole straps at both ends the pad is centred on them.
    pads = []
    for (net, bottom, top), boxes in sorted(pieces.items()):
        side = top - bottom
        boxes.sort(key=lambda box: box.left)
        groups = [[boxes[0]]]
        for box in boxes[1:]:
            if box.right - groups[-1][0].left <= side:
                groups[-1].append(box)
            else:
                groups.append([box])
        for group in groups:
            if group[0].width() < strap:
                west = group[0].left
            elif group[-1].width() < strap:
                west = group[-1].right - side
            else:
                west = (group[0].left + group[-1].right - side) / 2.0
            pads.append((net, tuple(value * layout.dbu for value in (west, bottom, west + side, top))))
    return pads


def main():
    arguments = parse_arguments()

    technology = db.Technology()
    technology.load(str(arguments.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    layer_map = config.layer_map

    layout = db.Layout()
    layout.read(str(arguments.gds))
    top = layout.top_cell()
    if top is None:
        raise SystemExit(f"draw_layout.py: no single top cell in {arguments.gds}")

    die_layer = layer_index(layout, layer_map, "DIEAREA")
    boundary = layer_index(layout, layer_map, "BOUNDARY")
    if die_layer is None or top.bbox_per_layer(die_layer).empty():
        raise SystemExit(f"draw_layout.py: {top.name} has no die area in {arguments.gds}")
    if boundary is None:
        raise SystemExit(f"draw_layout.py: no cell outlines in {arguments.gds}")
    die = top.bbox_per_layer(die_layer)
    canvas = Canvas(die, layout.dbu, arguments.width)

    # Logic cells of the level and of its blocks. A pixel takes the share of
    # it that cell outlines cover. Fill, decap and tap cells are left out, or
    # every row would look full.
    if top.name in arguments.block:
        blocks = []
        canvas.paint(canvas.coverage(logic_cells(layout, top, boundary, [])), BLOCK_CELLS, CELL_OPACITY)
    else:
        missing = [name for name in arguments.block if layout.cell(name) is None]
        if missing:
            raise SystemExit(f"draw_layout.py: no block {', '.join(missing)} in {arguments.gds}")
        blocks = placements(layout, top, [layout.cell(name) for name in arguments.block])
        canvas.paint(canvas.coverage(logic_cells(layout, top, boundary, [cell for cell, _ in blocks])), TOP_CELLS, CELL_OPACITY)
        block_cells = db.Region()
        for cell, trans in blocks:
            block_cells += logic_cells(layout, cell, boundary, []).transformed(trans)
        canvas.paint(canvas.coverage(block_cells), BLOCK_CELLS, CELL_OPACITY)

    # Memories. The SRAM abstracts are empty cells in the GDS, so their
    # outlines come from the kit's LEF.
    abstracts = [cell for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells()]
    sizes = macro_sizes(arguments.lef_dir, [cell.name for cell in abstracts])
    memories = []
    for cell, trans in placements(layout, top, abstracts):
        width, height, (x, y) = sizes[cell.name]
        memories.append(trans * db.DBox(-x, -y, width - x, height - y).to_itype(layout.dbu))
    canvas.paint(canvas.coverage(db.Region(memories)), MEMORY)
    for box in memories:
        canvas.outline(microns(layout, box), MEMORY_EDGE)

    # Upper supply grid
    for name, colour in zip(arguments.grid, (GRID_LOWER, GRID_UPPER)):
        region = supply_region(layout, top, layer_index(layout, layer_map, name))
        if region.is_empty():
            raise SystemExit(f"draw_layout.py: no supply shapes on {name} in {top.name}")
        canvas.paint(canvas.coverage(region), colour, GRID_OPACITY)

    # Outlines of blocks, keep-outs, bumps and die
    for cell, trans in blocks:
        canvas.outline(microns(layout, trans * cell.bbox_per_layer(die_layer)), BLOCK_EDGE)
    if arguments.keepout_def:
        found = keepouts(arguments.keepout_def)
        if not found:
            raise SystemExit(f"draw_layout.py: no full-stack routing blockage in {arguments.keepout_def}")
        for box in found:
            canvas.hatch(box, KEEPOUT)
            canvas.outline(box, KEEPOUT, 3)
    pads = []
    if arguments.bumps:
        bump_layer = layer_index(layout, layer_map, arguments.bumps)
        pads = bump_pads(layout, top, bump_layer) if bump_layer is not None else []
        if not pads:
            raise SystemExit(f"draw_layout.py: no bump feeds on {arguments.bumps} in {top.name}")
        for net, box in pads:
            canvas.outline(box, BUMP[net], BUMP_LINE)
    canvas.outline(microns(layout, die), DIE_EDGE)

    digest = hashlib.sha256()
    with open(arguments.gds, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    canvas.write_png(arguments.png, {
        "Title": f"{top.name}, routed",
        "Software": "scripts/draw_layout.py",
        "Source": f"{arguments.gds} sha256 {digest.hexdigest()}",
    })
    print(f"draw_layout.py: {arguments.png}, {canvas.columns} x {canvas.rows} px at {canvas.step * layout.dbu:.3f} um, "
          f"{len(memories)} memories, {len(pads)} bumps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
