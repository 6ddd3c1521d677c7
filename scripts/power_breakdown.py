#!/usr/bin/env python3
"""Workload power of the top by unit and by kind, from a sign-off power run.

Registers and memories carry their unit in their instance names. The rest of
the flat netlist (logic, buffers and the clock tree) is put in the unit whose
registers or memories it feeds, or, where it feeds several, in the unit whose
registers drive it. Cells that neither rule places are listed by what they
are: the clock tree above the units and into the slices, port and slice
feeds, nets shared by several units (scan enable, for example) and cells
without signal pins.
"""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
TOLERANCE = 0.001

# Units by instance path, first match wins
SLICES = [f"u_slice{index}" for index in range(4)]
PREFIXES = [
    *((name, f"Slice {index}") for index, name in enumerate(SLICES)),
    ("u_datapath.u_xbar.", "Crossbar"),
    ("u_datapath.u_combiner_a.", "Combiners"),
    ("u_datapath.u_combiner_b.", "Combiners"),
    ("u_datapath.u_accumulator_usb.", "Accumulators"),
    ("u_datapath.u_accumulator_lsb.", "Accumulators"),
    ("u_ring_node.", "Register ring and TAP"),
    ("u_host_bridge.", "Register ring and TAP"),
    ("u_host_regs.", "Register ring and TAP"),
    ("u_tap.", "Register ring and TAP"),
    ("u_mbist.", "BIST"),
    ("u_mbist_ctrl.", "BIST"),
    ("u_datapath.u_window.", "Window store"),
    ("u_datapath.u_frame_ctrl.", "Frame control"),
    ("u_datapath.u_spectrum_ctrl.", "Spectrum control"),
    ("u_datapath.u_integration.", "Integration control"),
    ("u_datapath.u_host_port.", "Host port"),
    ("u_core_reset.", "Reset synchronizers"),
    ("u_ring_reset.", "Reset synchronizers"),
]
CLOCK_ROOTS = "Shared clock tree"
FEEDS = "Port and slice feeds"
SHARED = "Nets shared by several units"
PHYSICAL = "Cells without signal pins"
GLUE = "Top glue"
UNITS = [f"Slice {index}" for index in range(4)] + [
    "Crossbar", "Combiners", "Accumulators", "Register ring and TAP", "BIST",
    "Window store", "Frame control", "Spectrum control", "Integration control", "Host port",
    "Reset synchronizers", GLUE, CLOCK_ROOTS, FEEDS, SHARED, PHYSICAL,
]
NAMED_UNITS = set(UNITS[:-4])

KINDS = [
    ("slice", "Slice blocks"),
    ("memory_clock", "Memory clock pins"),
    ("memory_access", "Memory access"),
    ("memory_allowance", "Memory macro_mw"),
    ("sequential", "Registers"),
    ("clock", "Clock tree"),
    ("combinational", "Other logic"),
    ("leakage", "Leakage"),
]


class BreakdownError(Exception):
    pass


def fail(message):
    raise BreakdownError(message)


# Sign-off output

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("power")
    if not check:
        fail(f"{path}: no power check")
    if check.get("status") != "pass":
        fail(f"{path}: the power check ended '{check.get('status')}', so its figures are not a measurement")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    run = {"figures": {name: figures[name] for name in FIGURES}, "notes": check.get("notes", []), "periods": {}}
    for item in check.get("items", []):
        text = item.get("text", "")
        if item.get("name") == "total":
            found = re.search(r"on the run (.+), mode (\S+), corner (\S+)$", text)
            if found:
                run["workload"], run["mode"], run["corner"] = found.groups()
        elif item.get("name", "").startswith("period/"):
            found = re.search(r"runs (\S+) at (\S+) ns, and the mode \S+ signs it off at (\S+) ns", text)
            if found:
                run["periods"][found[1]] = (float(found[2]), float(found[3]))
    if "workload" not in run:
        fail(f"{path}: the power check's total item names no run, mode and corner")
    if not run["periods"]:
        fail(f"{path}: the power check gives no clock period")
    return run


def read_instances(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines:
        fail(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        fail(f"{path}: no column {', '.join(missing)}")
    index = {name: header.index(name) for name in COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        try:
            watts = {name: float(fields[index[name]]) for name in COLUMNS[2:]}
        except ValueError:
            fail(f"{path}:{number}: a power that is not a number")
        name = fields[index["instance"]]
        if name in rows:
            fail(f"{path}:{number}: instance {name} listed twice")
        rows[name] = {"cell": fields[index["cell"]], **watts}
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_groups(path):
    """Sign-off's own grouping: registers, then clock network cells over them."""
    try:
        text = path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = group
    if not groups:
        fail(f"{path}: no GROUP line")
    return groups


def read_macro_mw(config):
    """power.macro_mw of a sign-off configuration and the files it includes."""
    allowances = {}
    queue = [Path(config)]
    while queue:
        path = queue.pop()
        try:
            data = tomllib.loads(path.read_text())
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {path}: {error}")
        for master, milliwatts in data.get("power", {}).get("macro_mw", {}).items():
            if master in allowances:
                fail(f"{path}: power.macro_mw.{master} given twice")
            allowances[master] = float(milliwatts)
        includes = data.get("include", [])
        for name in [includes] if isinstance(includes, str) else includes:
            queue.append(Path(name))
    return allowances


def group_body(text, start):
    """Text between the brace that follows start and its match."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[opening + 1:position]
    fail("a Liberty group without its closing brace")


def read_clock_energy(paths):
    """{macro: (clock pin, joules of a rising plus a falling edge)} where Liberty gives one energy for every slew."""
    energies = {}
    for path in paths:
        text = path.read_text()
        load = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        volts = re.search(r'voltage_unit\s*:\s*"?([\d.]+)\s*(m?V)"?', text)
        if not load or not volts:
            continue
        farads = float(load[1]) * {"ff": 1e-15, "pf": 1e-12}[load[2].lower()]
        joules = farads * (float(volts[1]) * (1e-3 if volts[2] == "mV" else 1.0)) ** 2
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            body = group_body(text, cell.end())
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body):
                pin_body = group_body(body, pin.end())
                if not re.search(r"^\s*clock\s*:\s*true", pin_body, re.M) or "internal_power" not in pin_body:
                    continue
                edges = []
                for edge in ("rise_power", "fall_power"):
                    found = re.search(rf"{edge}\s*\([^)]*\)\s*\{{[^}}]*values\s*\(([^)]*)\)", pin_body)
                    values = [float(value) for value in re.findall(r"[-\d.eE]+", found[1])] if found else []
                    if values and max(values) - min(values) <= 0.01 * max(values):
                        edges.append(values[0])
                if len(edges) == 2:
                    energies[cell[1]] = (pin[1], sum(edges) * joules)
    return energies


# Layout

def read_lef(paths):
    """{master: (class, {pin: direction})}, supply pins left out."""
    masters = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        for found in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = found[2]
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"^\s*USE\s+(\w+)", pin[2], re.M)
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin[2], re.M)
                if not direction:
                    fail(f"{path}: pin {pin[1]} of {found[1]} has no direction")
                pins[pin[1]] = direction[1].upper()
            masters[found[1]] = (kind[1].split()[0] if kind else "CORE", pins)
    if not masters:
        fail("no MACRO in the LEF files")
    return masters


def def_section(text, name, path):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\s*$", text, re.M | re.S)
    if not found:
        fail(f"{path}: no {name} section")
    return found[1]


def read_def(path, masters):
    """Instances with their masters, and each net's driver and loads, as (instance or None for a port, pin)."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    plain = lambda name: name.replace("\\", "")
    components = {}
    for statement in def_section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if words:
            if words[0] != "-" or len(words) < 3:
                fail(f"{path}: unparsed component '{' '.join(words[:4])}'")
            components[plain(words[1])] = words[2]
    ports = {}
    for statement in def_section(text, "PINS", path).split(";"):
        words = statement.split()
        if words:
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
            ports[plain(words[1])] = direction[1] if direction else "INPUT"
    unknown = sorted({master for master in components.values() if master not in masters})
    if unknown:
        fail(f"{path}: no LEF for {', '.join(unknown[:5])}")
    nets, pin_net = [], {}
    for statement in def_section(text, "NETS", path).split(";"):
        head = statement.split(" + ", 1)[0]
        if not head.strip():
            continue
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement):
            continue
        name = head.split()[1]
        drivers, loads = [], []
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            instance, pin = plain(instance), plain(pin)
            if instance == "PIN":
                (drivers if ports.get(pin) == "INPUT" else loads).append((None, pin))
                continue
            if instance not in components:
                fail(f"{path}: net {name} reaches {instance}, which is not a component")
            direction = masters[components[instance]][1].get(pin)
            if direction is None:
                fail(f"{path}: net {name} reaches {instance}/{pin}, which {components[instance]} does not have")
            (drivers if direction == "OUTPUT" else loads).append((instance, pin))
            pin_net[instance, pin] = len(nets)
        if len(drivers) > 1:
            fail(f"{path}: net {name} has {len(drivers)} drivers")
        nets.append((drivers, loads))
    return components, nets, pin_net


def clock_port(instance, pin, nets, pin_net, components, masters):
    """The port whose clock reaches a pin through buffers and inverters only, or None."""
    for _ in range(1000):
        if (instance, pin) not in pin_net:
            return None
        drivers = nets[pin_net[instance, pin]][0]
        if not drivers:
            return None
        instance, pin = drivers[0]
        if instance is None:
            return pin
        inputs = [name for name, direction in masters[components[instance]][1].items()
                  if direction == "INPUT" and (instance, name) in pin_net]
        if len(inputs) != 1:
            return None
        pin = inputs[0]
    return None


# Units

def unit_of_name(name):
    for prefix, unit in PREFIXES:
        if name == prefix or (prefix.endswith(".") and name.startswith(prefix)):
            return unit
    return None


def bitmask_units(mask):
    return [UNITS[index] for index in range(len(UNITS)) if mask >> index & 1]


def cone(start, edges, fixed):
    """Units reached from each loose instance over edges, through loose instances only."""
    reached = {}
    for root in start:
        if root in reached:
            continue
        stack = [(root, iter(edges.get(root, ())))]
        reached[root] = None
        while stack:
            instance, pending = stack[-1]
            for neighbour in pending:
                if neighbour in fixed:
                    continue
                if neighbour not in reached:
                    reached[neighbour] = None
                    stack.append((neighbour, iter(edges.get(neighbour, ()))))
                    break
                if reached[neighbour] is None:
                    fail(f"a loop of loose cells through {instance} and {neighbour}")
            else:
                stack.pop()
                mask = 0
                for neighbour in edges.get(instance, ()):
                    mask |= fixed[neighbour] if neighbour in fixed else reached[neighbour]
                reached[instance] = mask
    return reached


def assign_units(components, nets, masters, groups):
    bit = {unit: 1 << index for index, unit in enumerate(UNITS)}
    slices = sum(bit[f"Slice {index}"] for index in range(4))
    port = 1 << len(UNITS)
    units, fixed = {}, {}
    for name, master in components.items():
        unit = unit_of_name(name)
        if unit is None and "." in name:
            fail(f"instance {name} lies in no known unit")
        if unit is None and groups.get(name) == "sequential" and not name.startswith("scan_lockup_"):
            unit = GLUE
        if unit is not None:
            units[name] = unit
            fixed[name] = bit[unit]
    fixed[None] = port

    forward, backward = {}, {}
    for drivers, loads in nets:
        source = drivers[0][0] if drivers else None
        for load, _ in loads:
            if source is not None:
                forward.setdefault(source, []).append(load)
            if load is not None:
                backward.setdefault(load, []).append(source)
    loose = [name for name in components if name not in fixed]
    sinks = cone(loose, forward, fixed)
    sources = cone(loose, backward, fixed)

    named = sum(bit[unit] for unit in NAMED_UNITS) & ~slices
    for name in loose:
        if not masters[components[name]][1]:
            units[name] = PHYSICAL
            continue
        if name not in forward and name not in backward:
            fail(f"instance {name} has signal pins but no net")
        ahead, behind = sinks[name] & named, sources[name] & named
        if bin(ahead).count("1") == 1:
            units[name] = bitmask_units(ahead)[0]
        elif bin(behind).count("1") == 1:
            units[name] = bitmask_units(behind)[0]
        elif groups.get(name) == "clock":
            units[name] = CLOCK_ROOTS
        elif ahead:
            units[name] = SHARED
        else:
            units[name] = FEEDS
    missing = [name for name in components if name not in units]
    if missing:
        fail(f"{len(missing)} instances in no unit, such as {', '.join(missing[:3])}")
    return units


# Kinds and totals

def clock_split(rows, components, masters, nets, pin_net, energies, periods):
    """Milliwatts of each memory's clock pin, if every memory's clock is free-running at a port's period."""
    split, reasons = {}, []
    for name, row in rows.items():
        master = row["cell"]
        if masters[master][0] != "BLOCK" or name in SLICES:
            continue
        if master not in energies:
            reasons.append(f"Liberty of {master} gives no single clock pin energy")
            continue
        pin, joules = energies[master]
        port = clock_port(name, pin, nets, pin_net, components, masters)
        if port not in periods:
            reasons.append(f"the clock of {name} comes from no port with a workload period")
            continue
        milliwatts = joules / (periods[port][0] * 1e-9) * 1e3
        if milliwatts > row["internal_w"] * 1e3 * (1 + TOLERANCE):
            reasons.append(f"{name} draws less internal power than its clock pin would at {port}'s period")
            continue
        split[name] = milliwatts
    return (split, []) if not reasons else ({}, sorted(set(reasons)))


def breakdown(rows, units, components, masters, groups, allowances, split):
    milliwatts = {unit: {kind: 0.0 for kind, _ in KINDS} for unit in UNITS}
    counts = {}
    for name, row in rows.items():
        master = row["cell"]
        if components[name] != master:
            fail(f"{name} is {master} in the power table and {components[name]} in the layout")
        dynamic = (row["internal_w"] + row["switching_w"]) * 1e3
        is_macro = masters[master][0] == "BLOCK"
        if is_macro and name in SLICES:
            kind = "slice"
        elif is_macro:
            kind = "memory"
        else:
            kind = groups.get(name, "combinational")
        cell = milliwatts[units[name]]
        if kind == "memory":
            clock = split.get(name, 0.0)
            cell["memory_clock"] += clock
            cell["memory_access"] += dynamic - clock
        else:
            cell[kind] += dynamic
        cell["leakage"] += row["leakage_w"] * 1e3
        if is_macro:
            counts[master] = counts.get(master, 0) + 1
            if master in allowances:
                cell["slice" if kind == "slice" else "memory_allowance"] += allowances[master]
    unused = sorted(set(allowances) - set(counts))
    if unused:
        fail(f"power.macro_mw names {', '.join(unused)}, which the layout does not place")
    return milliwatts, counts


def reconcile(milliwatts, rows, groups, masters, allowances, run):
    figures = run["figures"]
    total = sum(sum(kinds.values()) for kinds in milliwatts.values())
    checks = [("power_mw", total)]
    checks.append(("leakage_power_mw", sum(row["leakage_w"] for row in rows.values()) * 1e3))
    checks.append(("internal_power_mw", sum(row["internal_w"] for row in rows.values()) * 1e3))
    checks.append(("switching_power_mw", sum(row["switching_w"] for row in rows.values()) * 1e3))
    by_group = {}
    for name, row in rows.items():
        master = row["cell"]
        group = "macro" if masters[master][0] == "BLOCK" else groups.get(name, "combinational")
        by_group[group] = by_group.get(group, 0.0) + row["total_w"] * 1e3 + (allowances.get(master, 0.0) if group == "macro" else 0.0)
    checks += [(f"{group}_power_mw", by_group.get(group, 0.0)) for group in ("clock", "sequential", "combinational", "macro")]
    for figure, value in checks:
        reported = figures[figure]
        if abs(value - reported) > TOLERANCE * max(abs(reported), 1e-9):
            fail(f"the breakdown gives {figure} = {value:.4f}, the report {reported:.4f}")
    return total


# Output

def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}".rstrip() for cell in row[1:]]
    return lines


def number(value):
    return f"{value:,.3f}" if abs(value) >= 0.0005 else "0"


def write(milliwatts, counts, allowances, total, run, split, unsplit, units, args):
    kinds = [kind for kind, _ in KINDS]
    titles = dict(KINDS)
    if unsplit:
        kinds.remove("memory_clock")
        titles["memory_access"] = "Memory clock and access"
    unit_totals = {unit: sum(milliwatts[unit].values()) for unit in UNITS}
    cells = {unit: 0 for unit in UNITS}
    for unit in units.values():
        cells[unit] += 1
    slice_sum = {kind: sum(milliwatts[f"Slice {index}"][kind] for index in range(4)) for kind in kinds}
    kind_totals = {kind: sum(milliwatts[unit][kind] for unit in UNITS) for kind in kinds}

    def line(title, count, figures, whole):
        return [title, f"{count:,}", *[number(figures[kind]) for kind in kinds], number(whole), f"{100 * whole / total:.1f}%"]

    body = []
    for unit in UNITS:
        body.append(line(unit, cells[unit], milliwatts[unit], unit_totals[unit]))
        if unit == "Slice 3":
            body.append(line("Slices, sum", 4, slice_sum, sum(slice_sum.values())))
    body.append(["**Total**", f"**{len(units):,}**", *[f"**{number(kind_totals[kind])}**" for kind in kinds], f"**{number(total)}**", "100%"])
    body.append(["Share", "", *[f"{100 * kind_totals[kind] / total:.1f}%" for kind in kinds], "100%", ""])
    header = ["Unit (mW)", "Instances", *[titles[kind] for kind in kinds], "Total", "Share"]

    clocks = ", ".join(f"{port} at {seen:g} ns (signed off at {signed:g} ns)" for port, (seen, signed) in sorted(run["periods"].items()))
    macros = ", ".join(f"{count} {master}" + (f" with {allowances[master]:g} mW of power.macro_mw each" if master in allowances else "")
                       for master, count in sorted(counts.items()))
    if unsplit:
        memories = "The memories' clock pins are not split from their access, because " + "; ".join(unsplit) + "."
    else:
        memories = (f"Each memory's clock pin takes the Liberty energy of a rising and a falling edge once a period, "
                    f"{sum(split.values()):.2f} mW for the {len(split)} memories, and the rest of its internal and switching power is access.")
    lines = [
        f"Workload ``{run['workload']}`` in mode {run['mode']} at corner {run['corner']}, "
        f"{run['figures']['workload_ns'] / 1e3:,.1f} us long, with {clocks}. "
        f"Total {total:.3f} mW against the report's power_mw of {run['figures']['power_mw']:.3f} mW. "
        f"Macros: {macros}. {memories}",
        "",
        *table(header, body, [22, 8] + [7] * len(kinds) + [7, 6]),
        "",
    ]
    if run["notes"]:
        lines += ["Sign-off notes:", ""] + [f"- {note}" for note in run["notes"]] + [""]
    text = "\n".join(lines)
    if args.output:
        Path(args.output).write_text(text)
    else:
        sys.stdout.write(text)
    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", "instances", *[f"{kind}_mw" for kind in kinds], "total_mw", "share"])
            for unit in UNITS:
                writer.writerow([unit, cells[unit], *[f"{milliwatts[unit][kind]:.4f}" for kind in kinds], f"{unit_totals[unit]:.4f}", f"{unit_totals[unit] / total:.4f}"])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path, help="sign-off output folder with report.json and power/")
    parser.add_argument("--config", required=True, help="sign-off configuration, for power.macro_mw (run from the project's root)")
    parser.add_argument("--def", dest="layout", required=True, help="the layout that sign-off measured")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master in the layout")
    parser.add_argument("-o", "--output", help="reStructuredText table (default: standard output)")
    parser.add_argument("--csv", help="the same figures as CSV")
    args = parser.parse_args()
    try:
        run = read_report(args.out)
        rows = read_instances(args.out / "power" / "instances.tsv")
        groups = read_groups(args.out / "power" / "clocks.log")
        allowances = read_macro_mw(args.config)
        energies = read_clock_energy(sorted((args.out / "power").glob("macro*.lib")))
        masters = read_lef(args.lef)
        components, nets, pin_net = read_def(args.layout, masters)
        if set(components) != set(rows):
            extra = sorted(set(components) ^ set(rows))
            fail(f"the power table and the layout differ in {len(extra)} instances, such as {', '.join(extra[:3])}")
        units = assign_units(components, nets, masters, groups)
        split, unsplit = clock_split(rows, components, masters, nets, pin_net, energies, run["periods"])
        milliwatts, counts = breakdown(rows, units, components, masters, groups, allowances, split)
        total = reconcile(milliwatts, rows, groups, masters, allowances, run)
        write(milliwatts, counts, allowances, total, run, split, unsplit, units, args)
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
