#!/usr/bin/env python3
"""Hand-off views of the finished levels, written into one folder and each read back once."""

import argparse
import csv
import filecmp
import os
import re
import shutil
import subprocess
import sys
from fnmatch import fnmatch
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SCRIPTS = REPO / "scripts"
KINDS = ("gds", "layout", "liberty", "timing")

# A warning or error line of OpenROAD or OpenSTA
ALARM = re.compile(r"^(Warning|Error)\b|\[(WARNING|ERROR)\b", re.MULTILINE)
ERROR = re.compile(r"^Error\b|\[ERROR\b", re.MULTILINE)
# A black box that link_design makes of a cell without a timing view
BLACK_BOX = re.compile(r"^Warning 198: .* module (\S+) not found\. Creating black box", re.MULTILINE)
SOURCE = re.compile(r"(?:^|[;\[{])\s*source\s", re.MULTILINE)
ABSOLUTE_PATH = re.compile(r"(?:^|[\s{\"\[(=])/\w", re.MULTILINE)
REFERENCE = re.compile(r"-reference_pin \[get_pins")


class Failed(Exception):
    pass


def pairs(items, what):
    found = {}
    for item in items or []:
        key, separator, value = item.partition("=")
        if not separator:
            raise SystemExit(f"handoff.py: --{what} wants NAME=VALUE, not '{item}'")
        found[key] = value.split()
    return found


def settings():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, type=Path, help="folder of the levels' layouts, BUILD/LEVEL/final.*")
    parser.add_argument("--flat", required=True, type=Path, help="folder of the extractions, FLAT/LEVEL/layout.spef")
    parser.add_argument("--out", required=True, type=Path, help="hand-off folder")
    parser.add_argument("--levels", required=True, help="levels, blocks before the levels that place them")
    parser.add_argument("--modes", required=True, help="modes of the constraints")
    parser.add_argument("--kit-lefs", required=True, help="technology and cell LEFs")
    parser.add_argument("--liberty", action="append", required=True, help="CORNER='cell Liberty files', one a corner")
    parser.add_argument("--check-corners", help="corners at which the netlist, SPEF and constraints are read back, all by default")
    parser.add_argument("--macro-lefs", action="append", help="LEVEL='memory LEFs'")
    parser.add_argument("--macro-libs", action="append", help="LEVEL='memory Liberty files'")
    parser.add_argument("--blocks", action="append", help="LEVEL='hardened blocks that it places'")
    parser.add_argument("--sdc", action="append", required=True, help="LEVEL=constraints")
    parser.add_argument("--bumps", action="append", help="LEVEL=LAYER of a level that lists its bumps")
    parser.add_argument("--keepout", action="append", default=[], help="LEVEL whose DEF must carry a keep-out")
    parser.add_argument("--physical-cells", default="TAPCELL_* FILLER* DECAP*", help="cells without a timing view")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--read-only", action="store_true", help="read back the views that OUT holds, write nothing")
    parser.add_argument("--only-levels", help="read back these levels alone")
    parser.add_argument("--kinds", default=",".join(KINDS), help="kinds of view to read back: " + ", ".join(KINDS))
    args = parser.parse_args()

    args.build, args.flat, args.out = (path.resolve() for path in (args.build, args.flat, args.out))
    args.levels = args.levels.split()
    args.modes = args.modes.split()
    args.kit_lefs = args.kit_lefs.split()
    args.liberty = pairs(args.liberty, "liberty")
    args.corners = list(args.liberty)
    args.macro_lefs = pairs(args.macro_lefs, "macro-lefs")
    args.macro_libs = pairs(args.macro_libs, "macro-libs")
    args.blocks = pairs(args.blocks, "blocks")
    args.sdc = {level: Path(files[0]).resolve() for level, files in pairs(args.sdc, "sdc").items()}
    args.bumps = {level: layers[0] for level, layers in pairs(args.bumps, "bumps").items()}
    args.physical_cells = args.physical_cells.split()
    args.only_levels = args.only_levels.split() if args.only_levels else args.levels
    args.kinds = args.kinds.split(",")
    for kind in args.kinds:
        if kind not in KINDS:
            raise SystemExit(f"handoff.py: unknown kind '{kind}'")
    args.check_corners = args.check_corners.split() if args.check_corners else args.corners
    for corner in args.check_corners:
        if corner not in args.corners:
            raise SystemExit(f"handoff.py: no Liberty for the corner {corner}")
    args.keepout = set(args.keepout)
    for level in args.levels:
        if level not in args.sdc:
            raise SystemExit(f"handoff.py: no constraints for {level}")
    return args


# Names of the views in the hand-off folder
def views(args, level):
    names = {
        "gds": f"{level}.gds",
        "lef": f"{level}.lef",
        "def": f"{level}.def",
        "netlist": f"{level}.v",
        "spef": f"{level}_nominal.spef",
    }
    for corner in args.corners:
        names[f"lib {corner}"] = f"{level}_{corner}.lib"
    for mode in args.modes:
        names[f"sdc {mode}"] = f"{level}_{mode}.sdc"
    if level in args.bumps:
        names["bumps"] = f"{level}_bumps.csv"
    return names


def run(command, log, env=None):
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=REPO).returncode
    return status, Path(log).read_text(errors="replace")


def tool_env(**values):
    env = dict(os.environ)
    env.update({name: " ".join(str(item) for item in value) if isinstance(value, (list, tuple)) else str(value)
                for name, value in values.items()})
    return env


def section(text, name):
    """Log lines between 'handoff: begin NAME' and 'handoff: end NAME', or None if it never ended."""
    found = re.search(rf"^handoff: begin {re.escape(name)}\n(.*?)^handoff: end {re.escape(name)}$", text,
                      re.MULTILINE | re.DOTALL)
    return found.group(1) if found else None


def report(text, pattern):
    found = re.search(rf"^handoff: {pattern}$", text, re.MULTILINE)
    if not found:
        raise Failed(f"no line 'handoff: {pattern}'")
    return found


def quiet(text, name):
    part = section(text, name)
    if part is None:
        raise Failed(f"the read of the {name} did not finish")
    alarm = ALARM.search(part)
    if alarm:
        line = part[alarm.start():].splitlines()[0]
        raise Failed(line.strip())


def stopped(text, status, pattern=ALARM):
    """The first line of the pattern in a session's log, the status if it stopped, or None."""
    alarm = pattern.search(text)
    if alarm:
        return Failed(text[alarm.start():].splitlines()[0].strip())
    if status:
        return Failed(f"stopped with status {status}")
    return None


def commit():
    head = subprocess.run(["git", "-C", str(REPO), "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    changes = subprocess.run(["git", "-C", str(REPO), "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or changes.returncode or not head.stdout.strip():
        raise Failed("git could not name the commit: " + (head.stderr + changes.stderr).strip())
    return head.stdout.strip() + ("-dirty" if changes.stdout.strip() else "")


def replace(source, target):
    partial = target.with_name(target.name + ".new")
    shutil.copyfile(source, partial)
    os.replace(partial, target)


def level_lefs(args, level, folder):
    return args.kit_lefs + args.macro_lefs.get(level, []) + [folder / f"{block}.lef" for block in args.blocks.get(level, [])]


def level_libs(args, level, corner, folder):
    return (args.liberty[corner] + args.macro_libs.get(level, [])
            + [folder / f"{block}_{corner}.lib" for block in args.blocks.get(level, [])])


# Layout geometry, in database units, as handoff_layout.tcl lists it

def listing(text):
    found = {"layers": {}, "blockages": [], "supply": [], "straps": [], "pins": [], "obstructions": []}
    if not re.search(r"^handoff: layout listed$", text, re.MULTILINE):
        raise Failed("the layout was not listed")
    for line in text.splitlines():
        if not line.startswith("handoff: "):
            continue
        words = line.split()[1:]
        try:
            if words[0] == "units":
                found["units"] = int(words[1])
            elif words[0] == "layer":
                found["layers"][words[1]] = int(words[2])
            elif words[0] == "die":
                found["die"] = tuple(int(value) for value in words[1:5])
            elif words[0] == "blockage":
                found["blockages"].append((words[1], tuple(int(value) for value in words[2:6])))
            elif words[0] in ("supply", "strap"):
                found[{"supply": "supply", "strap": "straps"}[words[0]]].append(
                    (words[1], words[2], tuple(int(value) for value in words[3:7])))
            elif words[0] == "pin":
                found["pins"].append((words[1], words[2], words[3], tuple(int(value) for value in words[4:8])))
            elif words[0] == "obstruction":
                found["obstructions"].append((words[1], tuple(int(value) for value in words[2:6])))
        except (IndexError, ValueError):
            raise Failed(f"unparsed line '{line}'")
    if "units" not in found or "die" not in found:
        raise Failed("the listing names no units or die area")
    return found


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and inner[2] <= outer[2] and outer[1] <= inner[1] and inner[3] <= outer[3]


def shifted(box, origin):
    return (box[0] - origin[0], box[1] - origin[1], box[2] - origin[0], box[3] - origin[1])


def microns(box, units):
    return "(" + " ".join(f"{value / units:.3f}" for value in box) + ")"


# The keep-out is every rectangle that the DEF blocks on all routing layers
def keepouts(found):
    layers = {}
    for layer, box in found["blockages"]:
        layers.setdefault(box, set()).add(layer)
    return sorted(box for box, blocked in layers.items() if set(found["layers"]) <= blocked)


def merged(spans):
    result = []
    for start, end in sorted(spans):
        if result and start <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], end))
        else:
            result.append((start, end))
    return result


def subtract(boxes, holes):
    """Rectangles that cover the boxes less the holes, cut in horizontal bands and merged upward."""
    edges = sorted({value for box in boxes + holes for value in (box[1], box[3])})
    result = []
    open_spans = {}
    for low, high in zip(edges, edges[1:]):
        cover = merged([(box[0], box[2]) for box in boxes if box[1] <= low and high <= box[3]])
        cuts = merged([(hole[0], hole[2]) for hole in holes if hole[1] <= low and high <= hole[3]])
        spans = []
        for start, end in cover:
            for cut_start, cut_end in cuts:
                if cut_end <= start or cut_start >= end:
                    continue
                if cut_start > start:
                    spans.append((start, cut_start))
                start = max(start, cut_end)
                if start >= end:
                    break
            if start < end:
                spans.append((start, end))
        for span in [span for span in open_spans if span not in spans]:
            result.append((span[0], open_spans.pop(span), span[1], low))
        for span in spans:
            open_spans.setdefault(span, low)
    for span, low in open_spans.items():
        result.append((span[0], low, span[1], edges[-1]))
    return sorted(result, key=lambda box: (box[1], box[0]))


def flipped(box):
    return (box[1], box[0], box[3], box[2])


def find_bumps(found, layer):
    """One bump a square pad over the supply pin shapes of one net that share a span along their straps.

    The pad is as long across the straps as along them, and its edges across
    them are where a strap piece is cut short, so that every strap of the
    net that it crosses gives exactly the pieces found.
    """
    units = found["units"]
    shapes = [(net, box) for net, shape_layer, box in found["supply"] if shape_layer == layer]
    strays = [(net, shape_layer) for net, shape_layer, _ in found["supply"] if shape_layer != layer]
    if strays:
        raise Failed(f"supply pin shapes of {strays[0][0]} on {strays[0][1]}, not on {layer}")
    if not shapes:
        raise Failed(f"no supply pin on {layer}")
    straps = [(net, box) for net, _, box in found["straps"]]
    directions = {box[3] - box[1] > box[2] - box[0] for _, box in straps}
    if len(directions) != 1:
        raise Failed(f"the supply straps on {layer} run {'both ways' if directions else 'nowhere'}")
    vertical = directions.pop()
    if not vertical:
        shapes = [(net, flipped(box)) for net, box in shapes]
        straps = [(net, flipped(box)) for net, box in straps]

    groups = {}
    for net, box in sorted(shapes, key=lambda shape: (shape[0], shape[1][1], shape[1][3], shape[1][0])):
        groups.setdefault((net, box[1], box[3]), []).append(box)
    clusters = []
    for (net, south, north), boxes in groups.items():
        for box in boxes:
            if clusters and clusters[-1][0] == net and clusters[-1][1][0][1] == south \
                    and box[2] - clusters[-1][1][0][0] <= north - south:
                clusters[-1][1].append(box)
            else:
                clusters.append((net, [box]))

    bumps = []
    for net, pieces in clusters:
        south, north = pieces[0][1], pieces[0][3]
        size = north - south
        own = [box for strap_net, box in straps if strap_net == net and box[1] <= south and north <= box[3]]
        low, high = float("-inf"), float("inf")
        used = []
        for piece in pieces:
            strap = next((box for box in own if box[0] <= piece[0] and piece[2] <= box[2]), None)
            if strap is None:
                raise Failed(f"the {net} pin shape {microns(piece, units)} lies on no {net} strap")
            used.append(strap)
            if piece[0] > strap[0]:
                low, high = max(low, piece[0]), min(high, piece[0])
            else:
                high = min(high, strap[0])
            if piece[2] < strap[2]:
                low, high = max(low, piece[2] - size), min(high, piece[2] - size)
            else:
                low = max(low, strap[2] - size)
        for strap in own:
            if strap in used:
                continue
            if strap[2] <= pieces[0][0]:
                low = max(low, strap[2])
            elif strap[0] >= pieces[-1][2]:
                high = min(high, strap[0] - size)
        if low > high:
            raise Failed(f"the {net} pin shapes from {microns(pieces[0], units)} fit no square pad")
        if low < high:
            raise Failed(f"the {net} pin shapes from {microns(pieces[0], units)} leave the pad's edges open")
        pad = (low, south, low + size, north)
        centre = (low + size / 2, (south + north) / 2)
        strap = min(used, key=lambda box: abs((box[0] + box[2]) / 2 - centre[0]))
        if not vertical:
            pad, centre = flipped(pad), (centre[1], centre[0])
        bumps.append({"net": net, "pad": pad, "centre": centre, "strap": strap, "pieces": len(pieces),
                      "direction": "vertical" if vertical else "horizontal"})
    return sorted(bumps, key=lambda bump: (bump["centre"][1], bump["centre"][0]))


BUMP_COLUMNS = ["bump", "net", "x_um", "y_um", "pad_um", "strap_layer", "strap_direction", "strap_centre_um",
                "strap_width_um", "pin_shapes"]


def bump_table(level, layer, bumps, units, stamp):
    rails = {}
    for bump in bumps:
        rails[bump["net"]] = rails.get(bump["net"], 0) + 1
    lines = [
        f"# {level} bumps for chip integration, one row a bump",
        f"# Derived by scripts/handoff.py from the supply pins and straps of {level}.def at commit {stamp}.",
        f"# Centres and strap centre lines in um in the DEF's coordinates. Each pad is square and covers",
        f"# pin_shapes {layer} supply pin shapes of its net. The strap is the one of its net nearest the centre.",
        "# per rail: " + " and ".join(f"{net} {count} bumps" for net, count in sorted(rails.items())),
        ",".join(BUMP_COLUMNS),
    ]
    for number, bump in enumerate(bumps, start=1):
        strap = bump["strap"]
        lines.append(",".join([
            str(number), bump["net"], f"{bump['centre'][0] / units:.3f}", f"{bump['centre'][1] / units:.3f}",
            f"{(bump['pad'][2] - bump['pad'][0]) / units:.3f}", layer, bump["direction"],
            f"{(strap[0] + strap[2]) / 2 / units:.3f}", f"{(strap[2] - strap[0]) / units:.3f}", str(bump["pieces"])]))
    return "\n".join(lines) + "\n"


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def abstract(text, level, found, bumps, layer, stamp):
    """The level's abstract with its obstructions cut back from the keep-out and, above the pins, from the bumps."""
    units = found["units"]
    origin = found["die"][:2]
    block = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", text, re.MULTILINE | re.DOTALL)
    if not block:
        raise Failed("the abstract has no OBS section")
    indent = block.group(1)
    layers = {}
    current = None
    for line in block.group(2).splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            current = layers.setdefault(words[1], [])
        elif words[0] == "RECT" and len(words) == 5 and current is not None:
            current.append(tuple(round(float(value) * units) for value in words[1:]))
        else:
            raise Failed(f"unparsed obstruction line '{line.strip()}'")

    holes = [shifted(box, origin) for box in keepouts(found)]
    pins = [shifted(box, origin) for _, _, box in found["supply"]]
    pads = [shifted(bump["pad"], origin) for bump in bumps]
    level_of = found["layers"]
    written = [f"{indent}OBS\n"]
    for name, boxes in layers.items():
        cut = list(holes)
        if layer and name == layer:
            cut += pins
        elif layer and level_of.get(name, 0) > level_of[layer]:
            cut += pads
        rectangles = subtract(boxes, cut)
        if not rectangles:
            continue
        written.append(f"{indent}  LAYER {name} ;\n")
        written += [f"{indent}   RECT  {' '.join(number(value / units) for value in box)} ;\n" for box in rectangles]
    written.append(f"{indent}END\n")
    header = (f"# {level} abstract for chip integration, written by scripts/handoff.py at commit {stamp}:\n"
              f"# the layout's abstract with its obstructions cut back from the keep-out and the bumps.\n")
    return header + text[:block.start()] + "".join(written) + text[block.end():]


# Writing

def copy_views(args, level):
    names = views(args, level)
    sources = {
        "gds": args.build / level / "final.gds",
        "lef": args.build / level / "views" / f"{level}.lef",
        "def": args.build / level / "final.def",
        "netlist": args.build / level / "final.v",
        # The kit's RC rules have one corner, so one SPEF serves every timing corner
        "spef": args.flat / level / "layout.spef",
    }
    for corner in args.corners:
        sources[f"lib {corner}"] = args.build / level / "views" / f"{level}_{corner}.lib"
    missing = [str(path) for path in sources.values() if not path.is_file() or path.stat().st_size == 0]
    if missing:
        raise Failed("missing or empty: " + " ".join(missing))
    extracted = args.flat / level / "layout.def"
    if not extracted.is_file() or not filecmp.cmp(extracted, sources["def"], shallow=False):
        raise Failed(f"{sources['spef']} is not extracted from {sources['def']}")
    for key, path in sources.items():
        replace(path, args.out / names[key])


def write_layout_views(args, level, stamp):
    """The level's abstract cut back from its keep-out and bumps, and its bump list, from its DEF."""
    names = views(args, level)
    logs = args.out / "logs"
    layer = args.bumps.get(level)
    env = tool_env(LEVEL=level, LEF_FILES=level_lefs(args, level, args.out), DEF_FILE=args.out / names["def"],
                   BUMP_LAYER=layer or "")
    log = logs / f"{level}_layout_written.log"
    status, text = run([args.openroad, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                        str(SCRIPTS / "handoff_layout.tcl")], log, env)
    trouble = stopped(text, status)
    if trouble:
        raise Failed(f"{trouble}, see {log}")
    found = listing(text)
    if level in args.keepout and not keepouts(found):
        raise Failed(f"{names['def']} has no keep-out, no rectangle blocked on every routing layer")
    bumps = find_bumps(found, layer) if layer else []
    source = args.build / level / "views" / f"{level}.lef"
    target = args.out / names["lef"]
    target.with_name(target.name + ".new").write_text(abstract(source.read_text(), level, found, bumps, layer, stamp))
    os.replace(target.with_name(target.name + ".new"), target)
    if layer:
        target = args.out / names["bumps"]
        target.with_name(target.name + ".new").write_text(bump_table(level, layer, bumps, found["units"], stamp))
        os.replace(target.with_name(target.name + ".new"), target)


def write_constraints(args, level, mode, stamp):
    """One mode's SDC with the port budgets' reference registers written in, and a header."""
    names = views(args, level)
    logs = args.out / "logs"
    written = logs / f"{level}_{mode}.written.sdc"
    written.unlink(missing_ok=True)
    sdc = args.sdc[level]
    env = tool_env(
        LEF_FILES=level_lefs(args, level, args.out),
        DEF_FILE=args.out / names["def"],
        CORNERS=args.corners,
        SPEF_FILE=args.out / names["spef"],
        SDC_FILE=sdc,
        MODE=mode,
        SDC_OUT=written,
        **{f"LIBERTY_{corner}": level_libs(args, level, corner, args.out) for corner in args.corners},
    )
    status, text = run([args.openroad, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                        str(SCRIPTS / "handoff_sdc.tcl")], logs / f"{level}_{mode}_sdc.log", env)
    if status:
        raise Failed(f"{stopped(text, status, ERROR)}, see {logs / f'{level}_{mode}_sdc.log'}")
    quiet(text, f"sdc {mode}")
    if not written.is_file() or written.stat().st_size == 0:
        raise Failed(f"OpenROAD wrote no {written.name}")
    origin = sdc.relative_to(REPO) if sdc.is_relative_to(REPO) else sdc.name
    corners = " and ".join([", ".join(args.corners[:-1]), args.corners[-1]]) if len(args.corners) > 1 else args.corners[0]
    header = (
        f"# {level} constraints in mode {mode}, for chip integration\n"
        f"# Written by scripts/handoff.py from {origin} at commit {stamp}.\n"
        f"# Port budgets count from the reference register pins named below, chosen\n"
        f"# on the routed layout at the {corners} corners. Times in ps, loads in fF.\n\n"
    )
    target = args.out / names[f"sdc {mode}"]
    target.with_name(target.name + ".new").write_text(header + written.read_text())
    os.replace(target.with_name(target.name + ".new"), target)


# Reading back. Each function returns one line per view that it read, or
# raises Failed for the whole group.

def read_gds(args, level):
    import klayout.db

    names = views(args, level)
    layout = klayout.db.Layout()
    layout.read(str(args.out / names["gds"]))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise Failed(f"top cells {tops}, not [{level}]")
    top = layout.cell(level)
    if top.is_empty():
        raise Failed(f"top cell {level} is empty")
    notes = []
    for block in args.blocks.get(level, []):
        inside = layout.cell(block)
        if inside is None or inside.is_empty():
            raise Failed(f"the block {block} is not merged in")
        own = klayout.db.Layout()
        own.read(str(args.out / f"{block}.gds"))
        expected = own.cell(block)
        if expected is None:
            raise Failed(f"{block}.gds has no cell {block}")
        if inside.dbbox() != expected.dbbox() or inside.child_instances() != expected.child_instances():
            raise Failed(f"{block} differs from {block}.gds")
        notes.append(f"{block} merged ({inside.child_instances()} instances, as in {block}.gds)")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    box = top.dbbox()
    notes.append(f"{layout.cells()} cells, {box.width():.2f} x {box.height():.2f} um")
    if empty:
        notes.append(f"no shapes in {' '.join(empty)}")
    return [(names["gds"], "KLayout", f"top cell {level}, " + ", ".join(notes))]


def check_abstract(found, keepout_boxes, layer):
    """A note on the abstract, or Failed if it reaches into the keep-out or covers a supply pin."""
    units = found["units"]
    origin = found["die"][:2]
    boxes = [shifted(box, origin) for box in keepout_boxes]
    for keepout in boxes:
        inside = [(f"obstruction on {name}", box) for name, box in found["obstructions"] if overlaps(box, keepout)]
        inside += [(f"pin {pin} on {name}", box) for pin, _, name, box in found["pins"] if overlaps(box, keepout)]
        if inside:
            raise Failed(f"{len(inside)} obstructions or pin shapes lie in the keep-out {microns(keepout, units)}, "
                         f"the first {inside[0][0]} {microns(inside[0][1], units)}")
    notes = []
    if boxes:
        notes.append("keep-out " + " ".join(microns(box, units) for box in boxes) + " free on every layer")
    if layer:
        abstract_pins = sorted((pin, name, box) for pin, kind, name, box in found["pins"] if kind in ("POWER", "GROUND"))
        layout_pins = sorted((net, name, shifted(box, origin)) for net, name, box in found["supply"])
        if abstract_pins != layout_pins:
            extra = sorted(set(abstract_pins) ^ set(layout_pins))
            raise Failed(f"{len(abstract_pins)} supply pin shapes, the DEF {len(layout_pins)}, "
                         f"first difference {extra[0][0]} on {extra[0][1]} {microns(extra[0][2], units)}")
        above = [name for name, level in found["layers"].items() if level > found["layers"][layer]]
        for name, box in found["obstructions"]:
            if name != layer and name not in above:
                continue
            for pin, _, pin_box in abstract_pins:
                if overlaps(box, pin_box):
                    raise Failed(f"obstruction on {name} {microns(box, units)} covers the {pin} pin {microns(pin_box, units)}")
        notes.append(f"{len(abstract_pins)} supply pin shapes as in the DEF, open on {' '.join([layer] + above)}")
    return notes


def check_bumps(path, found, keepout_boxes, layer):
    """A note on the bump list, or Failed if a bump misses a strap of its net or the DEF's supply pins disagree."""
    units = found["units"]
    if not path.is_file():
        raise Failed("missing")
    lines = path.read_text().splitlines()
    rails = next((line for line in lines if line.startswith("# per rail: ")), None)
    if rails is None:
        raise Failed("no line '# per rail:'")
    stated = {net: int(count) for net, count in re.findall(r"(\S+) (\d+) bumps", rails)}
    reader = csv.DictReader([line for line in lines if not line.startswith("#")])
    if reader.fieldnames != BUMP_COLUMNS:
        raise Failed(f"columns {reader.fieldnames}")
    rows = list(reader)
    if not rows:
        raise Failed("no bump")

    straps = [(net, box) for net, _, box in found["straps"]]
    supply_nets = {net for net, _, _ in found["supply"]}
    bumps = []
    for line, row in enumerate(rows, start=1):
        try:
            x, y, pad, centre, width = (round(float(row[key]) * units) for key in
                                        ("x_um", "y_um", "pad_um", "strap_centre_um", "strap_width_um"))
            pieces = int(row["pin_shapes"])
        except (TypeError, ValueError):
            raise Failed(f"bump row {line} is unparsed")
        net = row["net"]
        name = f"bump {row['bump']} ({net} at {x / units:.3f} {y / units:.3f})"
        if net not in supply_nets:
            raise Failed(f"{name}: {net} is no supply net of the DEF")
        if row["strap_layer"] != layer or row["strap_direction"] not in ("vertical", "horizontal"):
            raise Failed(f"{name}: strap on {row['strap_layer']} {row['strap_direction']}, not on {layer}")
        box = (x - pad // 2, y - pad // 2, x + pad - pad // 2, y + pad - pad // 2)
        for keepout in keepout_boxes:
            if overlaps(box, keepout):
                raise Failed(f"{name}: the pad reaches into the keep-out {microns(keepout, units)}")
        vertical = row["strap_direction"] == "vertical"
        landed = False
        for strap_net, strap in straps:
            across = (strap[0], strap[2]) if vertical else (strap[1], strap[3])
            along = (strap[1], strap[3]) if vertical else (strap[0], strap[2])
            point = y if vertical else x
            if (abs(across[0] + across[1] - 2 * centre) <= 2 and abs(across[1] - across[0] - width) <= 1
                    and along[0] <= point <= along[1] and overlaps(strap, box)):
                if strap_net != net:
                    raise Failed(f"{name} lands on a {strap_net} strap at {centre / units:.3f}")
                landed = True
        if not landed:
            raise Failed(f"{name} lands on no {net} strap at {centre / units:.3f}")
        bumps.append((name, net, box, pieces))

    counts = [0] * len(bumps)
    shapes = {}
    for net, shape_layer, shape in found["supply"]:
        if shape_layer != layer:
            raise Failed(f"the {net} pin shape {microns(shape, units)} on {shape_layer} is under no bump")
        under = [index for index, (_, _, box, _) in enumerate(bumps) if contains(box, shape)]
        if len(under) != 1:
            raise Failed(f"the {net} pin shape {microns(shape, units)} is under {len(under)} bumps")
        if bumps[under[0]][1] != net:
            raise Failed(f"the {net} pin shape {microns(shape, units)} is under {bumps[under[0]][0]}")
        counts[under[0]] += 1
        shapes[net] = shapes.get(net, 0) + 1
    for (name, _, _, pieces), count in zip(bumps, counts):
        if pieces != count:
            raise Failed(f"{name} covers {count} pin shapes of the DEF, not {pieces}")
    per_rail = {}
    for _, net, _, _ in bumps:
        per_rail[net] = per_rail.get(net, 0) + 1
    if per_rail != stated:
        raise Failed(f"bumps per rail {per_rail}, the header says {stated}")
    counts = ", ".join(f"{net} {per_rail[net]} on {shapes.get(net, 0)} pin shapes" for net in sorted(per_rail))
    return f"{len(bumps)} bumps ({counts}), each on a {layer} strap of its own net, every supply pin of the DEF under one"


def read_layout(args, level):
    names = views(args, level)
    logs = args.out / "logs"
    layer = args.bumps.get(level)
    env = tool_env(LEVEL=level, LEF_FILES=level_lefs(args, level, args.out), LEVEL_LEF=args.out / names["lef"],
                   DEF_FILE=args.out / names["def"], BUMP_LAYER=layer or "")
    status, text = run([args.openroad, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                        str(SCRIPTS / "handoff_layout.tcl")], logs / f"{level}_layout.log", env)
    kinds = ["lef", "def"] + (["bumps"] if layer else [])
    notes = {}
    for kind in ("lef", "def"):
        try:
            quiet(text, kind)
            notes[kind] = report(text, rf"{kind} {level} (.*)").group(1)
        except Failed as error:
            notes[kind] = stopped(text, status) or error
    trouble = stopped(text, status)
    if trouble:
        notes = {kind: notes.get(kind) if isinstance(notes.get(kind), Failed) else trouble for kind in kinds}
    else:
        try:
            found = listing(text)
            boxes = keepouts(found)
            if level in args.keepout and not boxes:
                raise Failed("no keep-out, no rectangle blocked on every routing layer")
        except Failed as error:
            return [(names[kind], "OpenROAD", error) for kind in kinds]
        if not isinstance(notes["lef"], Failed):
            try:
                notes["lef"] = ", ".join([notes["lef"]] + check_abstract(found, boxes, layer))
            except Failed as error:
                notes["lef"] = error
        if layer:
            try:
                notes["bumps"] = check_bumps(args.out / names["bumps"], found, boxes, layer)
            except Failed as error:
                notes["bumps"] = error
    return [(names[kind], "OpenROAD", notes[kind]) for kind in kinds]


def read_liberty(args, levels):
    logs = args.out / "logs"
    files = [args.out / views(args, level)[f"lib {corner}"] for level in levels for corner in args.corners]
    status, text = run([args.sta, "-no_init", "-no_splash", "-exit", str(SCRIPTS / "handoff_liberty.tcl")],
                       logs / "liberty.log", tool_env(LIBERTY_FILES=files))
    lines = []
    for path in files:
        name = path.name
        try:
            if not path.is_file():
                raise Failed("missing")
            failed = re.search(rf"^handoff: liberty {re.escape(name)} failed: (.*)$", text, re.MULTILINE)
            if failed:
                raise Failed(failed.group(1))
            quiet(text, f"liberty {name}")
            found = report(text, rf"liberty {re.escape(name)} library (\S+) cells (.*) pins (\d+)")
            level = name.rsplit("_", 1)[0]
            if found.group(2) != level:
                raise Failed(f"cells '{found.group(2)}', not {level}")
            lines.append((name, "OpenSTA", f"library {found.group(1)}, cell {found.group(2)}, {found.group(3)} pins"))
        except Failed as error:
            lines.append((name, "OpenSTA", error))
    if status and all(not isinstance(note, Failed) for _, _, note in lines):
        lines = [(name, tool, Failed(f"OpenSTA stopped with status {status}")) for name, tool, _ in lines]
    return lines


def sdc_content(path):
    text = path.read_text()
    command = SOURCE.search(text)
    if command:
        raise Failed(f"line {text[:command.start() + 1].count(chr(10)) + 1} holds 'source'")
    absolute = ABSOLUTE_PATH.search(text)
    if absolute:
        raise Failed(f"line {text[:absolute.start() + 1].count(chr(10)) + 1} holds an absolute path")
    if not text.startswith("# "):
        raise Failed("no header comment")
    if not REFERENCE.search(text):
        raise Failed("no port budget counts from a reference register")


def read_timing(args, level):
    """The netlist, SPEF and every mode's SDC read at each corner in a session of its own."""
    names = views(args, level)
    lines = []
    for corner in args.check_corners:
        tool = f"OpenSTA, {corner}"
        try:
            lines += [(name, tool, note) for name, note in read_timing_at(args, level, corner)]
        except Failed as error:
            lines += [(name, tool, error) for name in
                      [names["netlist"], names["spef"]] + [names[f"sdc {mode}"] for mode in args.modes]]
    return lines


def read_timing_at(args, level, corner):
    names = views(args, level)
    logs = args.out / "logs"
    log = logs / f"{level}_timing_{corner}.log"
    sdc_files = []
    for mode in args.modes:
        sdc_files += [mode, args.out / names[f"sdc {mode}"]]
    env = tool_env(LEVEL=level, LIBERTY=level_libs(args, level, corner, args.out),
                   NETLIST=args.out / names["netlist"], SPEF_FILE=args.out / names["spef"],
                   SDC_FILES=sdc_files, PHYSICAL_CELLS=args.physical_cells)
    missing = [str(path) for path in sdc_files[1::2] if not Path(path).is_file()]
    if missing:
        raise Failed("missing: " + " ".join(missing))
    status, text = run([args.sta, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                        str(SCRIPTS / "handoff_timing.tcl")], log, env)
    lines = []

    # The netlist links with black boxes for the physical cells alone
    part = section(text, "netlist")
    if part is None:
        raise Failed(f"{names['netlist']} was not read, see {log}")
    for alarm in ALARM.finditer(part):
        line = part[alarm.start():].splitlines()[0]
        box = BLACK_BOX.match(line)
        if not box or not any(fnmatch(box.group(1), pattern) for pattern in args.physical_cells):
            raise Failed(f"{names['netlist']}: {line.strip()}")
    try:
        found = report(text, rf"netlist {level} instances (\d+) physical (\d+) ports (\d+)")
    except Failed as error:
        raise Failed(f"{names['netlist']}: {stopped(text, status, ERROR) or error}")
    libraries = re.search(r"^handoff: libraries (.*)$", text, re.MULTILINE)
    if not libraries:
        raise Failed(f"{names['netlist']}: no line 'handoff: libraries'")
    libraries = libraries.group(1).split()
    lines.append((names["netlist"],
                  f"linked, {found.group(1)} instances ({found.group(2)} taps, fill and decaps), {found.group(3)} ports, "
                  f"{len(libraries)} libraries from {libraries[0]}"))

    try:
        quiet(text, "spef")
        found = report(text, rf"spef {level} unannotated (\d+) loaded (\d+) partial (\d+)")
        if found.group(2) != "0" or found.group(3) != "0":
            raise Failed(f"{found.group(2)} loaded drivers without parasitics, {found.group(3)} partly annotated")
        lines.append((names["spef"], f"every loaded driver annotated ({found.group(1)} drivers without loads)"))
    except Failed as error:
        lines.append((names["spef"], error))

    for mode in args.modes:
        name = names[f"sdc {mode}"]
        try:
            sdc_content(args.out / name)
            failed = re.search(rf"^handoff: sdc {mode} failed: (.*)$", text, re.MULTILINE)
            if failed:
                raise Failed(failed.group(1))
            quiet(text, f"sdc {mode}")
            found = report(text, rf"sdc {mode} clocks (\d+)")
            clocks = int(found.group(1))
            references = len(set(re.findall(r"-reference_pin \[get_pins \{([^}]+)\}\]", (args.out / name).read_text())))
            lines.append((name, f"every object matched, {clocks} clock{'s' * (clocks != 1)}, "
                                f"{references} reference register{'s' * (references != 1)}, "
                                "no source or absolute path"))
        except Failed as error:
            lines.append((name, error))
    if status:
        trouble = stopped(text, status, ERROR)
        lines = [(name, note if isinstance(note, Failed) else trouble) for name, note in lines]
    return lines


def main():
    args = settings()
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "logs").mkdir(exist_ok=True)
    failures = []

    if not args.read_only:
        for level in args.levels:
            for name in views(args, level).values():
                (args.out / name).unlink(missing_ok=True)
        try:
            stamp = commit()
        except (Failed, OSError) as error:
            print(f"FAIL commit: {error}")
            return 1
        for level in args.levels:
            try:
                copy_views(args, level)
                print(f"handoff: {level} views copied")
            except (Failed, OSError) as error:
                print(f"FAIL {level}: {error}")
                failures.append(level)
                continue
            if level in args.bumps or level in args.keepout:
                try:
                    write_layout_views(args, level, stamp)
                    print(f"handoff: {level} abstract cut back" + (" and bumps listed" if level in args.bumps else ""))
                except (Failed, OSError) as error:
                    print(f"FAIL {views(args, level)['lef']}: {error}")
                    failures.append(level)
            for mode in args.modes:
                try:
                    write_constraints(args, level, mode, stamp)
                    print(f"handoff: {level} constraints of {mode} written")
                except (Failed, OSError) as error:
                    print(f"FAIL {views(args, level)[f'sdc {mode}']}: {error}")

    expected = 0
    read = 0
    groups = []
    for level in args.only_levels:
        names = views(args, level)
        if "gds" in args.kinds:
            groups.append(([names["gds"]], lambda level=level: read_gds(args, level)))
        if "layout" in args.kinds:
            layout = [names["lef"], names["def"]] + ([names["bumps"]] if level in args.bumps else [])
            groups.append((layout, lambda level=level: read_layout(args, level)))
        if "timing" in args.kinds:
            timing = [names["netlist"], names["spef"]] + [names[f"sdc {mode}"] for mode in args.modes]
            groups.append((timing, lambda level=level: read_timing(args, level)))
    if "liberty" in args.kinds:
        libs = [views(args, level)[f"lib {corner}"] for level in args.only_levels for corner in args.corners]
        groups.append((libs, lambda: read_liberty(args, args.only_levels)))

    for names, reader in groups:
        expected += len(names)
        try:
            lines = reader()
        except Failed as error:
            lines = [(name, "", error) for name in names]
        except Exception as error:
            lines = [(name, "", Failed(f"{type(error).__name__}: {error}")) for name in names]
        seen = {name for name, _, _ in lines}
        lines += [(name, "", Failed("not read")) for name in names if name not in seen]
        for name, tool, note in lines:
            by = f" ({tool})" if tool else ""
            print(f"{'FAIL' if isinstance(note, Failed) else 'read'} {name}{by}: {note}")
        # A view read at several corners counts once, and only if every corner read it
        read += sum(1 for name in names if not any(isinstance(note, Failed) for line_name, _, note in lines
                                                    if line_name == name))

    if read == expected and not failures:
        print(f"handoff: {read} of {expected} views read")
        return 0
    print(f"handoff: FAIL, {read} of {expected} views read")
    return 1


if __name__ == "__main__":
    sys.exit(main())
