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
KINDS = ("gds", "layout", "liberty", "timing", "bumps")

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
    parser.add_argument("--check-corner", default="slow", help="corner at which the constraints are read back")
    parser.add_argument("--macro-lefs", action="append", help="LEVEL='memory LEFs'")
    parser.add_argument("--macro-libs", action="append", help="LEVEL='memory Liberty files'")
    parser.add_argument("--blocks", action="append", help="LEVEL='hardened blocks that it places'")
    parser.add_argument("--sdc", action="append", required=True, help="LEVEL=constraints")
    parser.add_argument("--bumps", action="append", help="LEVEL=LAYER of a level that lists its bumps")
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
    if args.check_corner not in args.corners:
        raise SystemExit(f"handoff.py: no Liberty for the corner {args.check_corner}")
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


def read_layout(args, level):
    names = views(args, level)
    logs = args.out / "logs"
    env = tool_env(LEVEL=level, LEF_FILES=level_lefs(args, level, args.out), LEVEL_LEF=args.out / names["lef"],
                   DEF_FILE=args.out / names["def"])
    if level in args.bumps and not args.read_only:
        env["BUMPS_CSV"] = str(args.out / names["bumps"])
    status, text = run([args.openroad, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                        str(SCRIPTS / "handoff_layout.tcl")], logs / f"{level}_layout.log", env)
    lines = []
    for kind in ("lef", "def"):
        try:
            quiet(text, kind)
            lines.append((names[kind], "OpenROAD", report(text, rf"{kind} {level} (.*)").group(1)))
        except Failed as error:
            lines.append((names[kind], "OpenROAD", stopped(text, status) or error))
    trouble = stopped(text, status)
    if trouble:
        lines = [(name, tool, note if isinstance(note, Failed) else trouble) for name, tool, note in lines]
    return lines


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
    names = views(args, level)
    logs = args.out / "logs"
    sdc_files = []
    for mode in args.modes:
        sdc_files += [mode, args.out / names[f"sdc {mode}"]]
    env = tool_env(LEVEL=level, LIBERTY=level_libs(args, level, args.check_corner, args.out),
                   NETLIST=args.out / names["netlist"], SPEF_FILE=args.out / names["spef"],
                   SDC_FILES=sdc_files, PHYSICAL_CELLS=args.physical_cells)
    missing = [str(path) for path in sdc_files[1::2] if not Path(path).is_file()]
    if missing:
        raise Failed("missing: " + " ".join(missing))
    status, text = run([args.sta, "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                        str(SCRIPTS / "handoff_timing.tcl")], logs / f"{level}_timing.log", env)
    lines = []

    # The netlist links with black boxes for the physical cells alone
    part = section(text, "netlist")
    if part is None:
        raise Failed(f"{names['netlist']} was not read, see {logs / f'{level}_timing.log'}")
    for alarm in ALARM.finditer(part):
        line = part[alarm.start():].splitlines()[0]
        box = BLACK_BOX.match(line)
        if not box or not any(fnmatch(box.group(1), pattern) for pattern in args.physical_cells):
            raise Failed(f"{names['netlist']}: {line.strip()}")
    try:
        found = report(text, rf"netlist {level} instances (\d+) physical (\d+) ports (\d+)")
    except Failed as error:
        raise Failed(f"{names['netlist']}: {stopped(text, status, ERROR) or error}")
    lines.append((names["netlist"], "OpenSTA",
                  f"linked, {found.group(1)} instances ({found.group(2)} taps, fill and decaps), {found.group(3)} ports"))

    try:
        quiet(text, "spef")
        found = report(text, rf"spef {level} unannotated (\d+) loaded (\d+) partial (\d+)")
        if found.group(2) != "0" or found.group(3) != "0":
            raise Failed(f"{found.group(2)} loaded drivers without parasitics, {found.group(3)} partly annotated")
        lines.append((names["spef"], "OpenSTA", f"every loaded driver annotated ({found.group(1)} drivers without loads)"))
    except Failed as error:
        lines.append((names["spef"], "OpenSTA", error))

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
            lines.append((name, "OpenSTA", f"every object matched, {clocks} clock{'s' * (clocks != 1)}, "
                                           f"{references} reference register{'s' * (references != 1)}, "
                                           "no source or absolute path"))
        except Failed as error:
            lines.append((name, "OpenSTA", error))
    if status:
        trouble = stopped(text, status, ERROR)
        lines = [(name, tool, note if isinstance(note, Failed) else trouble) for name, tool, note in lines]
    return lines


def read_bumps(args, level):
    names = views(args, level)
    layer = args.bumps[level]
    path = args.out / names["bumps"]
    if not path.is_file():
        raise Failed("missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["net", "layer", "x_um", "y_um", "width_um", "height_um"]:
            raise Failed(f"columns {reader.fieldnames}")
        rows = list(reader)
    nets = {}
    for number, row in enumerate(rows, start=2):
        try:
            sizes = [float(row[key]) for key in ("x_um", "y_um", "width_um", "height_um")]
        except (TypeError, ValueError):
            raise Failed(f"line {number} is unparsed")
        if row["layer"] != layer or min(sizes[2:]) <= 0:
            raise Failed(f"line {number}: {row['layer']} shape of {sizes[2]} x {sizes[3]} um, not on {layer}")
        nets[row["net"]] = nets.get(row["net"], 0) + 1
    if len(nets) < 2:
        raise Failed(f"supply nets {sorted(nets)}, not both rails")
    log = (args.out / "logs" / f"{level}_layout.log")
    if log.is_file() and not args.read_only:
        found = re.search(rf"^handoff: bumps {level} shapes (\d+)$", log.read_text(), re.MULTILINE)
        if not found or int(found.group(1)) != len(rows):
            raise Failed(f"{len(rows)} rows, not the DEF's supply pin shapes")
    counts = ", ".join(f"{net} {count}" for net, count in sorted(nets.items()))
    return [(names["bumps"], "csv", f"{len(rows)} supply pin shapes on {layer} ({counts})")]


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
            groups.append(([names["lef"], names["def"]], lambda level=level: read_layout(args, level)))
        if "timing" in args.kinds:
            timing = [names["netlist"], names["spef"]] + [names[f"sdc {mode}"] for mode in args.modes]
            groups.append((timing, lambda level=level: read_timing(args, level)))
        if "bumps" in args.kinds and level in args.bumps:
            groups.append(([names["bumps"]], lambda level=level: read_bumps(args, level)))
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
            if isinstance(note, Failed):
                print(f"FAIL {name}{by}: {note}")
            else:
                print(f"read {name}{by}: {note}")
                read += 1

    if read == expected and not failures:
        print(f"handoff: {read} of {expected} views read")
        return 0
    print(f"handoff: FAIL, {read} of {expected} views read")
    return 1


if __name__ == "__main__":
    sys.exit(main())
