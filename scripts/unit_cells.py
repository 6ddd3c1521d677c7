#!/usr/bin/env python3
"""Cells, flip-flops and cell area by unit of each level, from synthesis runs that keep every module."""

import argparse
import re
import shutil
import sys
import textwrap
from collections import Counter
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLIP_FLOP = re.compile(r"^S?DFF")
INVERTER = re.compile(r"^INVx")
VARIANT = re.compile(r"(__[0-9a-f]{8})?(\$\d+)?$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>/\*.*?\*/|//[^\n]*)"
    r"|(?P<word>\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<mark>[()\[\]{}:;,.#=])",
    re.S,
)


class CountError(Exception):
    pass


# Reports

def read_results(path):
    """Figures of the synthesis results report: cells, registers and area."""
    figures = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2 and words[0] in ("cells", "registers", "area"):
            figures[words[0]] = float(words[1])
    missing = {"cells", "registers", "area"} - set(figures)
    if missing:
        raise CountError(f"{path}: no {', '.join(sorted(missing))} line")
    return figures


def read_cell_usage(path):
    """Count and area of each cell of the flat cell usage report, and the report's own totals."""
    kinds = {}
    totals = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or line.startswith("#"):
            continue
        if words[0] == "===" and words[-1] == "===":
            totals["module"] = words[1]
        elif len(words) >= 3 and words[1] == "-" and " ".join(words[2:]) in ("ports", "port bits"):
            continue
        elif len(words) == 3 and words[2] == "cells":
            totals["cells"] = int(words[0])
            totals["area"] = float(words[1])
        elif len(words) == 3 and re.fullmatch(r"\d+", words[0]) and re.fullmatch(r"[\d.]+", words[1]):
            kinds[words[2]] = (int(words[0]), float(words[1]))
        elif line.strip().startswith("Chip area for") or line.strip().startswith("of which used for sequential"):
            continue
        else:
            raise CountError(f"{path}:{number}: unparsed line: {line.strip()}")
    if "cells" not in totals or not kinds:
        raise CountError(f"{path}: no cell usage found")
    if sum(count for count, _ in kinds.values()) != totals["cells"]:
        raise CountError(f"{path}: the kinds add up to {sum(count for count, _ in kinds.values())} cells, the report says {totals['cells']}")
    return kinds, totals


def read_run(path):
    """Date, commit and the sources that differ from it, as the make rule recorded them."""
    run = {"changed": []}
    for line in read_text(path).splitlines():
        key, _, value = line.partition(" ")
        if key == "changed":
            run["changed"].append(value.split()[-1])
        elif key in ("date", "commit") and value:
            run[key] = value
        else:
            raise CountError(f"{path}: unparsed line: {line}")
    if "date" not in run or "commit" not in run:
        raise CountError(f"{path}: no date or commit")
    return run


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CountError(f"cannot read {path}: {error.strerror}") from None


# Netlist

def tokens(text, path):
    position = 0
    for found in TOKEN.finditer(text):
        if found.start() != position:
            raise CountError(f"{path}: unparsed text at line {text.count(chr(10), 0, position) + 1}")
        position = found.end()
        if found.lastgroup in ("word", "mark"):
            yield found.group()
    if position != len(text):
        raise CountError(f"{path}: unparsed text at line {text.count(chr(10), 0, position) + 1}")


def read_netlist(path, pins=False):
    """Modules of a structural netlist: the instances of each, as (name, cell or module, connections)."""
    modules = {}
    current = None
    stream = tokens(read_text(path), path)
    for word in stream:
        if word == "module":
            current = next(stream)
            if current in modules:
                raise CountError(f"{path}: module {current} written twice")
            modules[current] = []
            skip_statement(stream, path)
        elif word == "endmodule":
            current = None
        elif current is None:
            raise CountError(f"{path}: '{word}' outside a module")
        elif word in DECLARATIONS:
            skip_statement(stream, path)
        else:
            name = next(stream)
            if next(stream) != "(":
                raise CountError(f"{path}: unparsed statement in {current} at '{word} {name}'")
            body = statement_body(stream, path)
            modules[current].append((name.lstrip("\\"), word.lstrip("\\"), connections(body, path, name) if pins else None))
    if current is not None:
        raise CountError(f"{path}: module {current} has no end")
    return modules


def skip_statement(stream, path):
    statement_body(stream, path, depth=0)


def statement_body(stream, path, depth=1):
    """Words up to the ';' that ends the statement, the closing parenthesis of an instance left out."""
    body = []
    for word in stream:
        if word == "(":
            depth += 1
        elif word == ")":
            depth -= 1
        elif word == ";" and depth == 0:
            return body[:-1]
        body.append(word)
    raise CountError(f"{path}: statement without its ';'")


def connections(body, path, name):
    """Net of each pin of '.PIN(net), ...'."""
    pins = {}
    position = 0
    while position < len(body):
        if body[position] != "." or position + 2 >= len(body) or body[position + 2] != "(":
            raise CountError(f"{path}: unparsed connection of {name}")
        depth = 1
        end = position + 3
        while depth:
            if end >= len(body):
                raise CountError(f"{path}: unparsed connection of {name}")
            depth += {"(": 1, ")": -1}.get(body[end], 0)
            end += 1
        pins[body[position + 1]] = " ".join(body[position + 3:end - 1])
        position = end + (1 if end < len(body) and body[end] == "," else 0)
    return pins


class Tree:
    """Cells of every instance of a level, by the instance path of its module."""

    def __init__(self, modules, top, path):
        if top not in modules:
            raise CountError(f"{path}: no module {top}")
        self.modules = modules
        self.top = top
        self.own = {}
        self.module_of = {}
        self.children = {}
        self.walk("", top, [])
        unused = set(modules) - set(self.module_of.values())
        if unused:
            raise CountError(f"{path}: modules that nothing instantiates: {', '.join(sorted(unused))}")

    def walk(self, path, module, above):
        if module in above:
            raise CountError(f"module {module} instantiates itself")
        self.module_of[path] = module
        self.own[path] = Counter()
        self.children[path] = []
        for name, kind, _ in self.modules[module]:
            if kind in self.modules:
                child = f"{path}.{name}" if path else name
                self.children[path].append(child)
                self.walk(child, kind, above + [module])
            else:
                self.own[path][kind] += 1

    def unit_of(self, name):
        """Instance path of the kept module that holds a cell of the flat netlist, by its name."""
        path = name
        while "." in path:
            path = path.rsplit(".", 1)[0]
            if path in self.module_of:
                return path
        return ""

    def inclusive(self, path):
        cells = Counter(self.own[path])
        for child in self.children[path]:
            cells.update(self.inclusive(child))
        return cells


# Counting

class Level:
    def __init__(self, name, expand, build, units, macros, blocks):
        self.name = name
        self.expand = expand
        flow_kinds, _ = read_cell_usage(build / name / "synth" / "cells.txt")
        self.flow = read_results(build / name / "synth" / "results.txt")
        self.run = read_run(units / name / "across" / "run.txt")
        self.macros = macros
        self.blocks = blocks

        kinds, _ = read_cell_usage(units / name / "across" / "cells.txt")
        if kinds != flow_kinds:
            differ = sorted(kind for kind in set(kinds) | set(flow_kinds) if kinds.get(kind) != flow_kinds.get(kind))
            raise CountError(f"{name}: the run with modules kept differs from the flow's synthesis in {len(differ)} kinds of cell, first {differ[0]}")
        self.tree = tree_of(units / name / "across", name, kinds)
        self.inverters = flop_inverters(self.tree, units / name / "across" / "units_flat.v", name)
        self.kinds = kinds
        self.check_kinds(self.kinds)

        self.closed_kinds, _ = read_cell_usage(units / name / "in_place" / "cells.txt")
        self.closed = tree_of(units / name / "in_place", name, self.closed_kinds)

        whole = self.figures(self.tree.inclusive(""), self.kinds)
        if whole["flops"] != self.flow["registers"]:
            raise CountError(f"{name}: {whole['flops']} flip-flops counted, synthesis reports {self.flow['registers']:.0f} registers")
        if whole["cells"] + whole["macros"] + whole["blocks"] != self.flow["cells"]:
            raise CountError(f"{name}: units add up to {whole['cells'] + whole['macros'] + whole['blocks']} cells, synthesis reports {self.flow['cells']:.0f}")
        if abs(whole["area"] + whole["macro_area"] - self.flow["area"]) > 0.01 + 0.001 * len(self.kinds):
            raise CountError(f"{name}: units add up to {whole['area'] + whole['macro_area']:.3f} um2, synthesis reports {self.flow['area']:.3f}")
        whole["inverters"] = sum(self.inverters.values())
        self.whole = whole

    def check_kinds(self, kinds):
        for kind in kinds:
            if not (STANDARD_CELL.search(kind) or kind in self.macros or kind in self.blocks):
                raise CountError(f"{self.name}: {kind} is neither a standard cell, a memory nor a block")

    def figures(self, cells, kinds):
        self.check_kinds(cells)
        result = {"cells": 0, "flops": 0, "area": 0.0, "macros": 0, "macro_area": 0.0, "blocks": 0}
        for kind, count in cells.items():
            area = count * kinds[kind][1] / kinds[kind][0]
            if kind in self.blocks:
                result["blocks"] += count
            elif kind in self.macros:
                result["macros"] += count
                result["macro_area"] += area
            else:
                result["cells"] += count
                result["area"] += area
                if FLIP_FLOP.match(kind):
                    result["flops"] += count
        return result

    def unit(self, path, own=False):
        cells = self.tree.own[path] if own else self.tree.inclusive(path)
        row = self.figures(cells, self.kinds)
        inside = [path] if own else [other for other in self.tree.module_of if other == path or other.startswith(path + ".") or not path]
        row["inverters"] = sum(self.inverters[other] for other in inside)
        if path in self.closed.module_of:
            closed = self.closed.own[path] if own else self.closed.inclusive(path)
            row["closed"] = self.figures(closed, self.closed_kinds)["cells"]
        return row

    def unit_rows(self):
        """Units under the level's top, largest first; an expanded unit is followed by its parts."""
        rows = []
        for path in sorted(self.tree.children[""], key=lambda path: -self.unit(path)["cells"]):
            rows.append((path, self.module(path), self.unit(path)))
            if path in self.expand:
                parts = sorted(self.tree.children[path], key=lambda part: -self.unit(part)["cells"])
                for part in parts:
                    rows.append((part, self.module(part), self.unit(part)))
                rows.append((path, "own logic", self.unit(path, own=True)))
        rows.append((self.name, "own logic", self.unit("", own=True)))
        missing = [path for path in self.expand if path not in self.tree.children[""]]
        if missing:
            raise CountError(f"{self.name}: no unit {', '.join(missing)} to expand")
        return rows

    def module_rows(self):
        """Own cells of every instance of each module of the RTL, its variants together."""
        rows = []
        closed = self.by_module(self.closed)
        for base, paths in self.by_module(self.tree).items():
            cells = Counter()
            for path in paths:
                cells.update(self.tree.own[path])
            row = self.figures(cells, self.kinds)
            row["inverters"] = sum(self.inverters[path] for path in paths)
            if base in closed:
                closed_cells = Counter()
                for path in closed[base]:
                    closed_cells.update(self.closed.own[path])
                row["closed"] = self.figures(closed_cells, self.closed_kinds)["cells"]
            rows.append((base, len(paths), row))
        return sorted(rows, key=lambda row: -row[2]["cells"])

    @staticmethod
    def by_module(tree):
        groups = {}
        for path, module in tree.module_of.items():
            groups.setdefault(VARIANT.sub("", module), []).append(path)
        return groups

    def module(self, path):
        return VARIANT.sub("", self.tree.module_of[path])


def flop_inverters(tree, netlist, top):
    """Inverters whose input a flip-flop drives, by unit, from the flat netlist with paths in its names;
    its cells must fall into the units as they do in the netlist with the modules kept."""
    modules = read_netlist(netlist, pins=True)
    if list(modules) != [top]:
        raise CountError(f"{netlist}: not one flat module {top}")
    own = {path: Counter() for path in tree.module_of}
    flop_nets = set()
    for name, kind, pins in modules[top]:
        own[tree.unit_of(name)][kind] += 1
        if FLIP_FLOP.match(kind):
            if "QN" not in pins:
                raise CountError(f"{netlist}: flip-flop {name} has no QN pin")
            flop_nets.add(pins["QN"])
    for path in tree.module_of:
        if own[path] != tree.own[path]:
            raise CountError(f"{netlist}: the cells named under {path or top} differ from its module's")
    inverters = Counter()
    for name, kind, pins in modules[top]:
        if INVERTER.match(kind) and pins.get("A") in flop_nets:
            inverters[tree.unit_of(name)] += 1
    return inverters


def tree_of(folder, top, kinds):
    netlist = folder / "units.v"
    tree = Tree(read_netlist(netlist), top, netlist)
    leaves = tree.inclusive("")
    unknown = sorted(set(leaves) - set(kinds))
    if unknown:
        raise CountError(f"{netlist}: {unknown[0]} is not in the cell usage")
    for kind in sorted(set(leaves) | set(kinds)):
        if leaves.get(kind, 0) != kinds.get(kind, (0, 0))[0]:
            raise CountError(f"{netlist}: {leaves.get(kind, 0)} cells {kind} in the modules, {kinds.get(kind, (0, 0))[0]} in the cell usage")
    return tree


# Document

def number(value):
    return f"{value:,}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%"


def paragraph(text):
    return textwrap.wrap(text, 76, break_on_hyphens=False)


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines + [""]


def level_section(level, title):
    whole = level.whole
    run = level.run
    changed = ", ".join(f"``{path}``" for path in run["changed"])
    if run["commit"] == "none":
        origin = "a copy outside a git checkout"
    elif changed:
        origin = f"commit {run['commit']}, with {changed} changed from it"
    else:
        origin = f"commit {run['commit']}, with no change to its sources"
    lines = [title, "~" * len(title), ""]
    lines += paragraph(f"Synthesized on {run['date']} from the sources of {origin}.") + [""]

    rows = []
    for path, module, row in level.unit_rows():
        label = f"``{path}``" if module != "own logic" else f"``{path}``, own logic"
        closed = number(row["closed"]) if "closed" in row else "not kept"
        rows.append([label, f"``{module}``" if module != "own logic" else "", number(row["cells"]), share(row["cells"], whole["cells"]),
                     number(row["flops"]), number(row["inverters"]), f"{row['area']:,.1f}", number(row["macros"] + row["blocks"]) if row["macros"] + row["blocks"] else "", closed])
    closed_whole = level.figures(level.closed.inclusive(""), level.closed_kinds)
    rows.append(["**Total**", "", f"**{number(whole['cells'])}**", "100%", f"**{number(whole['flops'])}**",
                 f"**{number(whole['inverters'])}**", f"**{whole['area']:,.1f}**", number(whole["macros"] + whole["blocks"]), number(closed_whole["cells"])])
    header = ["Unit", "Module", "Cells", "Share", "Flip-flops", "Flop inverters", "Area (um2)", "Macros", "Closed borders"]
    lines += list_table(header, rows, [24, 18, 8, 7, 9, 9, 9, 7, 9])

    expanded = ", ".join(f"``{path}``" for path in level.expand)
    blocks = f" and the {whole['blocks']} slices, which are placed as blocks" if whole["blocks"] else f" and the {whole['macros']} memories"
    memories = f", the {whole['macros']} memories" if whole["blocks"] else ""
    summary = (
        (f"The rows below {expanded} are its parts and add up to its row, so the total leaves them out. " if expanded else "")
        + f"The units add up to {number(whole['cells'])} standard cells with {number(whole['flops'])} flip-flops and "
        f"{whole['area']:,.1f} um2. The flow's own synthesis of the same sources reports {number(int(level.flow['cells']))} cells "
        f"(these {number(whole['cells'])}{memories}{blocks}), {number(int(level.flow['registers']))} registers and "
        f"{level.flow['area']:,.1f} um2, of which the memories take {whole['macro_area']:,.1f} um2. Every kind of cell comes "
        f"out in the same number in both runs. With closed borders the level takes "
        f"{number(closed_whole['cells'])} cells and {number(closed_whole['flops'])} flip-flops."
    )
    lines += paragraph(summary) + [""]

    module_rows = []
    for base, instances, row in level.module_rows():
        module_rows.append([f"``{base}``", number(instances), number(row["cells"]), share(row["cells"], whole["cells"]),
                            number(row["flops"]), number(row["inverters"]), f"{row['area']:,.1f}",
                            number(row["closed"]) if "closed" in row else "not kept"])
    module_rows.append(["**Total**", "", f"**{number(whole['cells'])}**", "100%", f"**{number(whole['flops'])}**",
                        f"**{number(whole['inverters'])}**", f"**{whole['area']:,.1f}**", number(closed_whole["cells"])])
    lines += paragraph("By module, summed over its instances, each with its own cells only (the modules kept inside it "
                       "have rows of their own):") + [""]
    header = ["Module", "Instances", "Cells", "Share", "Flip-flops", "Flop inverters", "Area (um2)", "Closed borders"]
    lines += list_table(header, module_rows, [28, 9, 9, 8, 9, 9, 10, 10])
    return lines


INTRODUCTION = """\
Both levels are synthesized again by the flow's own synthesis script, with
its libraries, excluded cells and constraints, but with every module of the
RTL kept as a group of cells. Logic is still optimised across the module
borders as in the flow's flat netlist, and each cell is then put in one
module, so the units add up to the flow's totals cell for cell. A gate that
merges logic of two modules is counted in one of them, and a module without
registers of its own can be merged into the one around it, which then
counts its cells. The own logic of a level or of a wrapper is mostly the
inverters and buffers on the signals between its units. The column *Closed
borders* comes from one more synthesis in which no logic crosses a module
border. Its difference from *Cells* shows how much of a unit depends on
optimisation across its borders, and its total is the level's size without
that optimisation.

Cells are standard cells, flip-flops included. Memories, and at the top the
four slices, are macros and counted apart. *Flop inverters* are the
inverters whose input is a flip-flop's output. Every flip-flop maps to
DFFHQN, the cell that the scan swap replaces, whose only output is
inverted, and registers keep their polarity, so a register whose reader
cannot take the inverted value gets an inverter. Area is the standard
cells' area in the slow-corner Liberty before the scan swap, which enlarges
every flip-flop. Layout adds taps, buffers and clock trees to these
counts."""


def write_document(levels, command, out):
    lines = [f".. Written by {command} (scripts/unit_cells.py); edits are overwritten.", ""]
    lines += ["Cells by unit", "-------------", ""]
    lines += INTRODUCTION.splitlines() + [""]
    titles = {"dbe_slice": "Slice", "dbe_top": "Top"}
    for level in levels:
        lines += level_section(level, titles.get(level.name, level.name))
    Path(out).write_text("\n".join(lines).rstrip() + "\n")


# Self-test

def self_test(args, folder):
    """Each check on a bad copy of the first level's run, which it must refuse."""
    name = args.level[0].split(":")[0]
    source = Path(args.units) / name / "across"
    cases = {
        "a lost cell": ("units.v", r"\n  [A-Z][A-Za-z0-9]*_ASAP7_75t_[RL] [^\n]*\(\n(    [^\n]*\n)*?  \);", "", "in the modules"),
        "an unknown cell": ("units.v", r"\n  ([A-Z][A-Za-z0-9]*)_ASAP7_75t_([RL]) ", r"\n  \1_OTHER_\2 ", "not in the cell usage"),
        "an unparsed statement": ("units.v", r"\n  wire ", "\n  cell name width;\n  wire ", "unparsed statement"),
        "a cell named outside its unit": ("units_flat.v", r"\n  (\w+_ASAP7_75t_[RL]) \\u_pfb\.", r"\n  \1 \\u_pfb_", "differ from its module's"),
    }
    failures = 0
    for case, (file, pattern, replacement, expected) in cases.items():
        units = folder / case.replace(" ", "-")
        shutil.rmtree(units, ignore_errors=True)
        shutil.copytree(Path(args.units) / name, units / name, ignore=shutil.ignore_patterns("stages", "flat.v"))
        text, changes = re.subn(pattern, replacement, (source / file).read_text(), count=1)
        if changes != 1:
            print(f"unit cells self-test: {case}: no place to make it", file=sys.stderr)
            failures += 1
            continue
        (units / name / "across" / file).write_text(text)
        try:
            level_of(args, args.level[0], units)
        except CountError as error:
            if expected in str(error):
                print(f"unit cells self-test: {case}: refused as it must ({error})")
                continue
            print(f"unit cells self-test: {case}: refused for another reason ({error})", file=sys.stderr)
            failures += 1
            continue
        print(f"unit cells self-test: {case}: accepted a bad netlist", file=sys.stderr)
        failures += 1
    return 1 if failures else 0


def level_of(args, spec, units):
    name, _, expand = spec.partition(":")
    return Level(name, [path for path in expand.split(",") if path], Path(args.build), units,
                 set(args.macros.split()), set(args.blocks.split()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the flow's synthesis")
    parser.add_argument("--units", required=True, help="folder of the runs with modules kept")
    parser.add_argument("--level", action="append", required=True, help="LEVEL or LEVEL:UNIT,UNIT with the units to expand")
    parser.add_argument("--macros", default="", help="memories, by cell name")
    parser.add_argument("--blocks", default="", help="hard blocks, by module name")
    parser.add_argument("--command", default="scripts/unit_cells.py", help="command line that the document names")
    parser.add_argument("--out", help="RST file to write")
    parser.add_argument("--self-test", metavar="FOLDER", help="run the checks on bad copies made in FOLDER")
    args = parser.parse_args()

    if args.self_test:
        try:
            return self_test(args, Path(args.self_test))
        except CountError as error:
            print(f"unit cells self-test: {error}", file=sys.stderr)
            return 1
    if not args.out:
        parser.error("--out is needed")
    try:
        levels = [level_of(args, spec, Path(args.units)) for spec in args.level]
        write_document(levels, args.command, args.out)
    except CountError as error:
        print(f"unit cells: {error}", file=sys.stderr)
        return 1
    for level in levels:
        print(f"{level.name}: {level.whole['cells']} cells, {level.whole['flops']} flip-flops, {level.whole['area']:.1f} um2 in "
              f"{len(level.tree.children[''])} units; synthesis {level.flow['cells']:.0f} with {level.whole['macros']} memories"
              f" and {level.whole['blocks']} blocks")
    print(f"{args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
