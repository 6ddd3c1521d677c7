#!/usr/bin/env python3
"""Share of each threshold flavour among the standard cells of a DEF or netlist."""

import argparse
import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 35.0
CELL = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def def_masters(path):
    """Masters of the COMPONENTS section of a DEF."""
    masters = []
    inside = False
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                if len(words) < 3:
                    raise ValueError(f"{path}: unparsed component line: {line.strip()}")
                masters.append(words[2])
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return masters


def netlist_masters(path):
    """Cell names of the instances of a flat structural Verilog netlist."""
    masters = []
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(path) as text:
        for line in text:
            found = instance.match(line)
            if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters.append(found.group(1))
    return masters


def count(masters):
    flavours = Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        found = CELL.search(master)
        if found:
            flavours[FLAVOURS[found.group(1)]] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF (.def) or flat netlist (.v)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    masters = def_masters(args.design) if args.design.endswith(".def") else netlist_masters(args.design)
    flavours = count(masters)
    total = sum(flavours.values())
    if total == 0:
        print(f"count_vt: no standard cells in {args.design}", file=sys.stderr)
        return 1
    for name in ("RVT", "LVT", "SLVT"):
        print(f"{name:5} {flavours[name]:7d} {100.0 * flavours[name] / total:6.2f}%")
    share = 100.0 * flavours["SLVT"] / total
    verdict = "pass" if share <= args.limit else "FAIL"
    print(f"FIGURE slvt_share_pct {share:.2f}")
    print(f"count_vt: SLVT {share:.2f}% of {total} cells, limit {args.limit:.0f}%: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
