#!/usr/bin/env python3
"""Hold a placed level and the flow's settings to the floorplan and scan targets.

Reads the level's DEF, the kit's LEF files, the flow's settings
(flow/LEVEL/setup.tcl) and the stage reports (floorplan.txt and
scan_chains.tsv), and prints one line per check. Any failed check, and any
input that can't be read, ends with exit status 1.
"""

import argparse
import csv
import glob
import os
import re
import sys
from collections import defaultdict

# Targets of the specification, by level
TARGETS = {
    "dbe_slice": {
        "utilization_pct": 54.0,
        "square": True,
        "chains": 12,
        "top_layer": "M6",
        "supply_pin_layer": "M6",
        "corner_span_um": 40.0,
        "clock_port": "core_clk",
        "macro_channel_um": 10.0,
        "macro_edges": ("west", "south"),
    },
    "dbe_top": {
        "aspect": 1.4,
        "chains": 48,
        "block": "dbe_slice",
        "block_chains": 12,
        "block_orientations": ["N", "FS", "FN", "S"],
        "block_channel_um": 10.0,
        "top_layer": "M7",
        "supply_pin_layer": "M9",
        "keepout_um": 40.0,
        "bump_pitch_um": 50.0,
        "bump_pad_um": 16.0,
        "clock_port": "core_clk",
        "macro_channel_um": 10.0,
        "port_sides": {
            "west": ["adc*", "flag_frame_in", "flag_noise_in"],
            "east": ["sb_*", "flag_frame_out", "flag_noise_out*"],
            "south": ["core_rst_n", "ring_*", "tck", "trst_n", "tms", "tdi", "tdo", "tdo_en",
                      "scan_en", "test_mode", "scan_in*", "scan_out*"],
            "north": ["core_clk"],
        },
    },
}

# The sizing lands within half a point of the target, since the side moves
# in steps of a pair of rows. Placement repair may add up to two points more.
SIZING_TOLERANCE_PCT = 0.5
PLACEMENT_GROWTH_PCT = 2.0
CHAIN_SPREAD_PCT = 5.0
CHANNEL_SLACK_UM = 0.5
EDGE_TOLERANCE_UM = 1.0
UPRIGHT = {"N": "R0", "FN": "MY"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def fnmatch_any(name, patterns):
    return any(re.fullmatch(re.escape(p).replace(r"\*", ".*"), name) for p in patterns)


# LEF: sizes of all masters, and the side that holds a macro's signal pins
def read_lefs(lef_dir, extra=()):
    masters = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef"))) + list(extra)
    if not files:
        raise CheckError(f"no LEF files in {lef_dir}")
    for path in files:
        name = None
        pin = None
        in_port = False
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"name": name, "size": None, "block": False, "pin_x": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    masters[name]["block"] = True
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"use": "SIGNAL"}
                elif words[0] == "USE" and pin is not None:
                    pin["use"] = words[1]
                elif words[0] == "PORT":
                    in_port = True
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "END" and in_port:
                    in_port = False
                elif words[0] == "RECT" and in_port and pin is not None and pin["use"] == "SIGNAL":
                    x1, x2 = float(words[1]), float(words[3])
                    masters[name]["pin_x"].extend([x1, x2])
    for name, master in masters.items():
        if master["block"] and master["pin_x"]:
            width = master["size"][0]
            if max(master["pin_x"]) < width / 2:
                master["pin_side"] = "west"
            elif min(master["pin_x"]) > width / 2:
                master["pin_side"] = "east"
            else:
                master["pin_side"] = "both"
    return masters


# DEF: die, rows, components, pins, supply layers and nets
def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "special_shapes": [], "rows": []}
    section = None
    entry = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in words if re.fullmatch(r"-?\d+(\.\d+)?", w)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                    design["rows"].append((x, y, x + count * step, y))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if words[0] == "-":
                entry = words
            else:
                entry.extend(words)
            if entry and entry[-1] == ";":
                store(design, section, entry)
                entry = []
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"{path}: no {key.upper()} statement")
    if not design["components"] or not design["rows"]:
        raise CheckError(f"{path}: no components or rows")
    return design


def store(design, section, words):
    if section == "COMPONENTS":
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        design["components"][name] = {"master": master, "place": place}
    elif section == "PINS":
        name = unescape(words[1])
        pin = {"net": None, "use": "SIGNAL", "layers": [], "place": None, "rects": []}
        for index, word in enumerate(words):
            if word == "NET":
                pin["net"] = unescape(words[index + 1])
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                numbers = [float(words[index + k]) for k in (3, 4, 7, 8)]
                pin["rects"].append(numbers)
            elif word in ("PLACED", "FIXED"):
                pin["place"] = (float(words[index + 2]), float(words[index + 3]))
        design["pins"][name] = pin
    elif section == "SPECIALNETS":
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                if words[index + 1] in LAYER_ORDER:
                    design["special_layers"].add(words[index + 1])
                    shape = special_shape(words, index + 1)
                    if shape:
                        design["special_shapes"].append(shape)
    elif section == "NETS":
        name = unescape(words[1])
        connections = []
        index = 2
        while index < len(words):
            if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                connections.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            else:
                index += 1
        design["nets"][name] = connections


def special_shape(words, index):
    """Box of a special wire: LAYER WIDTH ... ( x y ) ( x y ), with * for a repeated coordinate."""
    try:
        layer, width = words[index], float(words[index + 1])
        start = words.index("(", index)
        x1, y1 = float(words[start + 1]), float(words[start + 2])
        if words[start + 4] != "(":
            return None
        x2 = x1 if words[start + 5] == "*" else float(words[start + 5])
        y2 = y1 if words[start + 6] == "*" else float(words[start + 6])
    except (ValueError, IndexError):
        return None
    # A special wire ends where its path ends: DEF gives it no extension
    half = width / 2
    if x1 == x2:
        return (layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2))
    if y1 == y2:
        return (layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half)
    return (layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2).strip("{}\"")
    return settings


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed += 1


def layer_index(layer):
    if layer not in LAYER_ORDER:
        raise CheckError(f"unknown layer {layer}")
    return LAYER_ORDER.index(layer)


def orient_box(place, size, orientation):
    x, y = place
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(master_side, orientation):
    flips = orientation in ("FN", "S")
    if master_side in ("west", "east") and flips:
        return "east" if master_side == "west" else "west"
    return master_side


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_outline(report, target, design, core, um):
    die = design["die"]
    width, height = um(die[2] - die[0]), um(die[3] - die[1])
    if target.get("square"):
        report.check("outline", abs(width - height) < 1e-3, f"die {width:.3f} x {height:.3f} um, square")
    if "aspect" in target:
        ratio = width / height
        report.check("outline", abs(ratio - target["aspect"]) < 0.01, f"die {width:.3f} x {height:.3f} um, W/H {ratio:.3f}")
    core_area = um(core[2] - core[0]) * um(core[3] - core[1])
    return width, height, core_area


def check_utilization(report, target, design, masters, core_area, reports_dir):
    if "utilization_pct" not in target:
        return
    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {component['master']}")
        if re.match(r"(FILLER|DECAP)", component["master"]):
            continue
        area += master["size"][0] * master["size"][1]
    placed = 100.0 * area / core_area
    sizing_path = os.path.join(reports_dir, "floorplan.txt")
    sizing = dict(line.split() for line in open(sizing_path) if line.strip())
    if "utilization_pct" not in sizing:
        raise CheckError(f"{sizing_path}: no utilization_pct")
    sized = float(sizing["utilization_pct"])
    goal = target["utilization_pct"]
    report.check("utilization", abs(sized - goal) <= SIZING_TOLERANCE_PCT,
                 f"{sized:.2f}% of the core at the floorplan (scan-inserted netlist, taps, macros), target {goal:.0f}%")
    report.check("utilization", placed <= goal + SIZING_TOLERANCE_PCT + PLACEMENT_GROWTH_PCT,
                 f"{placed:.2f}% placed, at most {goal + SIZING_TOLERANCE_PCT + PLACEMENT_GROWTH_PCT:.1f}%")


def check_macros(report, target, design, masters, core, um):
    boxes = {}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["block"]:
            continue
        if component["place"] is None:
            report.check("macro placed", False, f"{name} has no place")
            continue
        x, y, orientation = component["place"]
        boxes[name] = (orient_box((um(x), um(y)), master["size"], orientation), orientation, master)
    report.check("macros", len(boxes) > 0, f"{len(boxes)} macros")
    core_um = [um(v) for v in core]
    blocks = sorted(name for name, (_, _, master) in boxes.items() if master.get("name") == target.get("block"))
    if "block" in target:
        report.check("blocks", len(blocks) == len(target["block_orientations"]),
                     f"{len(blocks)} copies of {target['block']}")
        got = [boxes[name][1] for name in blocks]
        report.check("block orientation", got == target["block_orientations"],
                     f"{', '.join(f'{n} {o}' for n, o in zip(blocks, got))}, "
                     f"expected {', '.join(target['block_orientations'])}")
    for name, (box, orientation, master) in sorted(boxes.items()):
        if name in blocks:
            continue
        report.check("macro orientation", orientation in UPRIGHT,
                     f"{name} {orientation}, upright R0 or MY")
        inside = box[0] >= core_um[0] - 1e-6 and box[1] >= core_um[1] - 1e-6 and \
            box[2] <= core_um[2] + 1e-6 and box[3] <= core_um[3] + 1e-6
        report.check("macro in core", inside, f"{name} at ({box[0]:.3f}, {box[1]:.3f})")
        clash = [other for other, (obox, _, _) in boxes.items() if other != name and overlaps(box, obox)]
        report.check("macro overlap", not clash, f"{name} overlaps {', '.join(clash) or 'nothing'}")
        edges = {"west": abs(box[0] - core_um[0]), "south": abs(box[1] - core_um[1]),
                 "east": abs(box[2] - core_um[2]), "north": abs(box[3] - core_um[3])}
        if "macro_edges" in target:
            near = [edge for edge in target["macro_edges"] if edges[edge] <= EDGE_TOLERANCE_UM]
            report.check("macro edge", bool(near),
                         f"{name} on the {' and '.join(near) or 'no allowed'} edge of {'/'.join(target['macro_edges'])}")
        side = pin_side(master.get("pin_side", "both"), orientation)
        channel = target["macro_channel_um"] - CHANNEL_SLACK_UM
        if side == "east":
            probe = (box[2], box[1], box[2] + channel, box[3])
        elif side == "west":
            probe = (box[0] - channel, box[1], box[0], box[3])
        else:
            report.check("macro pin edge", False, f"{name}: pins on no single side edge")
            continue
        blocked = [other for other, (obox, _, _) in boxes.items() if other != name and overlaps(probe, obox)]
        outside = probe[0] < core_um[0] - 1e-6 or probe[2] > core_um[2] + 1e-6
        report.check("macro pin edge", not blocked and not outside,
                     f"{name} pins face {side} across {channel:.1f} um, "
                     f"{'blocked by ' + ', '.join(blocked) if blocked else 'the core edge' if outside else 'clear'}")


def block_boxes(target, design, masters, um):
    boxes = []
    for name, component in sorted(design["components"].items()):
        master = masters[component["master"]]
        if master.get("name") != target["block"] or component["place"] is None:
            continue
        x, y, orientation = component["place"]
        boxes.append((name, orient_box((um(x), um(y)), master["size"], orientation)))
    return boxes


def check_block_channels(report, target, boxes, layout):
    """Gaps between facing edges of the placed blocks, across rows and columns."""
    if "block_channel_um" not in target:
        return
    limit = target["block_channel_um"]
    gaps = []
    for index, (name, box) in enumerate(boxes):
        for other, obox in boxes[index + 1:]:
            if box[1] < obox[3] and obox[1] < box[3]:
                gaps.append(("column", name, other, max(obox[0] - box[2], box[0] - obox[2])))
            elif box[0] < obox[2] and obox[0] < box[2]:
                gaps.append(("row", name, other, max(obox[1] - box[3], box[1] - obox[3])))
    for kind in ("row", "column"):
        found = [gap for gap in gaps if gap[0] == kind]
        report.check(f"{target['block']} {kind} channel", len(found) == len(boxes) // 2,
                     f"{layout}: {len(found)} facing pairs between {kind}s of {len(boxes)} blocks, expected {len(boxes) // 2}")
        for _, name, other, gap in found:
            report.check(f"{target['block']} {kind} channel", 0.0 <= gap <= limit + 1e-3,
                         f"{layout}: {name} to {other} {gap:.3f} um, at most {limit:.0f} um")


def check_pins(report, target, design, width, height, um):
    die = design["die"]
    sides = defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            report.check("pin placed", False, f"{name} has no place")
            continue
        x, y = um(pin["place"][0] - die[0]), um(pin["place"][1] - die[1])
        distance = {"west": x, "east": width - x, "south": y, "north": height - y}
        side = min(distance, key=distance.get)
        sides[side].append((name, x, y))
    if "corner_span_um" in target:
        span = target["corner_span_um"]
        bad = [name for name, x, y in sides["west"] + sides["south"]]
        bad += [name for name, x, y in sides["north"] if x < width - span]
        bad += [name for name, x, y in sides["east"] if y < height - span]
        report.check("pin sides", not bad,
                     f"{len(sides['north'])} north, {len(sides['east'])} east, all within {span:.0f} um of the north-east corner"
                     + (f"; outside: {', '.join(sorted(bad)[:8])}" if bad else ""))
    if "port_sides" in target:
        for side, patterns in target["port_sides"].items():
            wrong = [name for other, pins in sides.items() if other != side
                     for name, _, _ in pins if fnmatch_any(name, patterns)]
            report.check("pin sides", not wrong, f"{side}: {', '.join(patterns)}"
                         + (f"; elsewhere: {', '.join(sorted(wrong)[:8])}" if wrong else ""))
    clock = target["clock_port"]
    on_edge = [side for side, pins in sides.items() if clock in [name for name, _, _ in pins]]
    report.check("clock pin", bool(on_edge), f"{clock} on the {on_edge[0] if on_edge else 'missing'} edge")


def check_bumps(report, target, width, height, reports_dir):
    if "bump_pitch_um" not in target:
        return
    path = os.path.join(reports_dir, "bumps.tsv")
    with open(path) as table:
        bumps = [(row["net"], float(row["x"]), float(row["y"]), int(row["feeds"]))
                 for row in csv.DictReader(table, delimiter="\t")]
    if not bumps:
        raise CheckError(f"{path}: no bumps")
    pitch, pad, span = target["bump_pitch_um"], target["bump_pad_um"], target["keepout_um"]
    xs = sorted({x for _, x, _, _ in bumps})
    ys = sorted({y for _, _, y, _ in bumps})
    steps = {round(b - a, 3) for a, b in zip(xs, xs[1:])} | {round(b - a, 3) for a, b in zip(ys, ys[1:])}
    report.check("bump grid", steps == {pitch}, f"{len(bumps)} bumps, steps {', '.join(map(str, sorted(steps)))} um")
    board = all((net == "VDD") == ((xs.index(x) + ys.index(y)) % 2 == 0) for net, x, y, _ in bumps)
    report.check("bump grid", board, "VDD and VSS alternate like a checkerboard")
    zone = (width - span, height - span, width, height)
    over = [(x, y) for _, x, y, _ in bumps if overlaps((x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2), zone)]
    report.check("keep-out", not over, f"bumps over the keep-out: {over or 'none'}")
    unfed = [(x, y) for _, x, y, feeds in bumps if feeds < 1]
    report.check("bump grid", not unfed, f"bumps on no strap of their net: {unfed or 'none'}")


def check_layers(report, target, design, settings):
    top = target["top_layer"]
    declared = settings.get("signal_layers", "")
    report.check("routing layers", declared.endswith("-" + top),
                 f"flow signal layers {declared or 'not set'}, top layer {top}")
    worst = max((layer for pin in design["pins"].values() if pin["use"] not in ("POWER", "GROUND")
                 for layer in pin["layers"]), key=layer_index, default=None)
    report.check("routing layers", worst is not None and layer_index(worst) <= layer_index(top),
                 f"signal pins up to {worst}")
    if "supply_pin_layer" in target:
        supply = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")
                  for layer in pin["layers"]}
        report.check("supply pins", supply == {target["supply_pin_layer"]},
                     f"supply pins on {', '.join(sorted(supply)) or 'nothing'}")
    if design["special_layers"]:
        highest = max(design["special_layers"], key=layer_index)
        limit = target.get("supply_pin_layer", "M9")
        report.check("grid layers", layer_index(highest) <= layer_index(limit),
                     f"grid on {', '.join(sorted(design['special_layers'], key=layer_index))}")


def check_keepout(report, target, design, masters, width, height, um):
    if "keepout_um" not in target:
        return
    span = target["keepout_um"]
    die = design["die"]
    zone = (width - span, height - span, width, height)
    inside = []
    for name, component in design["components"].items():
        if component["place"] is None:
            continue
        x, y, orientation = component["place"]
        box = orient_box((um(x - die[0]), um(y - die[1])), masters[component["master"]]["size"], orientation)
        if overlaps(box, zone):
            inside.append(name)
    for name, pin in design["pins"].items():
        if pin["place"] is not None and pin["use"] not in ("POWER", "GROUND"):
            x, y = um(pin["place"][0] - die[0]), um(pin["place"][1] - die[1])
            if x > zone[0] and y > zone[1]:
                inside.append(name)
    for layer, x1, y1, x2, y2 in design["special_shapes"]:
        if overlaps((um(x1 - die[0]), um(y1 - die[1]), um(x2 - die[0]), um(y2 - die[1])), zone):
            inside.append(f"{layer} supply wire")
    report.check("keep-out", not inside, f"{span:.0f} x {span:.0f} um at the north-east corner holds "
                 + (", ".join(sorted(set(inside))[:8]) if inside else "nothing"))


def check_chains(report, target, design, settings, reports_dir, block_reports):
    chains = target["chains"]
    declared = int(settings.get("scan_chains", "0"))
    report.check("scan chains", declared == chains, f"flow builds {declared}, target {chains}")

    # Order and clock of each flop as the flow recorded them
    record_path = os.path.join(reports_dir, "scan_chains.tsv")
    recorded = defaultdict(list)
    with open(record_path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            recorded[int(row["chain"])].append((unescape(row["instance"]), row["clock"]))

    # Trace each chain through the netlist, port to port. Repair may have put
    # buffers or inverters behind a flop, so the search passes through them.
    components = design["components"]
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst != "PIN":
                pins_of[inst][pin] = net
    pin_net = {name: pin["net"] for name, pin in design["pins"].items()}

    def next_stop(net, end):
        """The scan inputs, lockup latches and end port that a net reaches."""
        stops, seen, queue = [], {net}, [net]
        while queue:
            current = queue.pop()
            if current == end:
                stops.append(("PIN", end))
            for inst, pin in design["nets"].get(current, []):
                master = components.get(inst, {}).get("master", "")
                if pin == "SI" and re.match(r"SDF[HL]x", master):
                    stops.append((inst, "SI"))
                elif pin == "D" and inst.startswith("scan_lockup"):
                    stops.append((inst, "D"))
                elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", master):
                    output = pins_of[inst].get("Y")
                    if output and output not in seen:
                        seen.add(output)
                        queue.append(output)
        return stops

    # A chain that starts in a block begins at the block's scan output
    heads = {}
    if "block" in target:
        block_lengths = defaultdict(int)
        with open(os.path.join(block_reports, "scan_chains.tsv")) as table:
            for row in csv.DictReader(table, delimiter="\t"):
                block_lengths[int(row["chain"])] += 1
        blocks = sorted(name for name, c in components.items() if c["master"] == target["block"])
        for chain in range(chains):
            block = blocks[chain // target["block_chains"]]
            inner = chain % target["block_chains"]
            heads[chain] = (pins_of[block].get(f"scan_out[{inner}]"), block_lengths[inner])

    lengths = []
    for chain in range(chains):
        net = heads[chain][0] if heads else pin_net.get(f"scan_in[{chain}]")
        end = pin_net.get(f"scan_out[{chain}]")
        flops, latches, broken = [], 0, net is None or end is None
        while not broken:
            stops = next_stop(net, end)
            if stops == [("PIN", end)]:
                break
            if len(stops) != 1 or len(flops) > len(components):
                broken = True
                break
            inst, pin = stops[0]
            if pin == "SI":
                flops.append(inst)
                net = pins_of[inst].get("QN")
            else:
                latches += 1
                net = pins_of[inst].get("Q")
            broken = net is None
        order = [inst for inst, _ in recorded.get(chain, [])]
        clocks = [clock for _, clock in recorded.get(chain, [])]
        if heads:
            clocks = [f"block {chain}"] + clocks
        crossings = sum(1 for a, b in zip(clocks, clocks[1:]) if a != b)
        report.check("scan chain", not broken and flops == order and latches == crossings,
                     f"{chain}: {len(flops)} flops, {latches} lockup latches for {crossings} clock crossings"
                     + (", broken" if broken else "") + (", order differs from the record" if flops != order else ""))
        lengths.append(len(flops) + (heads[chain][1] if heads else 0))

    scan_flops = sum(1 for c in components.values() if re.match(r"SDF[HL]x", c["master"]))
    scan_flops += sum(length for _, length in heads.values())
    report.check("scan coverage", sum(lengths) == scan_flops, f"{sum(lengths)} of {scan_flops} scan flops in chains")
    longest = max(lengths) if lengths else 0
    spread = 100.0 * (longest - min(lengths)) / longest if longest else 100.0
    report.check("scan balance", spread <= CHAIN_SPREAD_PCT,
                 f"{min(lengths) if lengths else 0} to {longest} flops, {spread:.2f}% below the longest, at most {CHAIN_SPREAD_PCT:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--reports", required=True, help="the level's stage reports")
    parser.add_argument("--settings", help="flow settings (default flow/LEVEL/setup.tcl)")
    parser.add_argument("--block-reports", help="stage reports of the block that the level places")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF, such as a block's abstract")
    parser.add_argument("--final-def", help="the level's final DEF, whose block channels are measured as well")
    args = parser.parse_args()

    target = TARGETS[args.level]
    report = Report()
    try:
        settings = read_settings(args.settings or os.path.join("flow", args.level, "setup.tcl"))
        masters = read_lefs(args.lef_dir, args.lef)
        design = read_def(args.def_file)
        um = lambda value: value / design["dbu"]
        rows = design["rows"]
        core = (min(r[0] for r in rows), min(r[1] for r in rows),
                max(r[2] for r in rows), max(r[1] for r in rows) + masters_row_height(design, masters))
        width, height, core_area = check_outline(report, target, design, core, um)
        check_utilization(report, target, design, masters, core_area, args.reports)
        check_macros(report, target, design, masters, core, um)
        if "block" in target:
            check_block_channels(report, target, block_boxes(target, design, masters, um), "placed")
            if args.final_def:
                final = read_def(args.final_def)
                check_block_channels(report, target, block_boxes(target, final, masters, lambda value: value / final["dbu"]), "final")
        check_pins(report, target, design, width, height, um)
        check_keepout(report, target, design, masters, width, height, um)
        check_layers(report, target, design, settings)
        check_bumps(report, target, width, height, args.reports)
        check_chains(report, target, design, settings, args.reports, args.block_reports)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        return 1
    print(f"check_floorplan: {args.level}: {'FAIL' if report.failed else 'pass'} ({report.failed} failed)")
    return 1 if report.failed else 0


def masters_row_height(design, masters):
    """Height of a row, from the site spacing of consecutive rows."""
    heights = sorted({r[1] for r in design["rows"]})
    if len(heights) < 2:
        raise CheckError("fewer than two rows")
    return min(b - a for a, b in zip(heights, heights[1:]))


if __name__ == "__main__":
    sys.exit(main())
