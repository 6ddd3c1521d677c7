#!/usr/bin/env python3
"""Clock arrival of the slices' registers against the top's, from the flat clock report."""

import argparse
import re
import sys
from pathlib import Path

# In capture scan_en is timed, so every core_clk register of both levels is
# on a port path of the top, whose budgets count from the mean arrival at the
# top's registers (Aoede-DBE specification, Budgets). The slices' registers
# must therefore lie within 5% of the core_clk period of that mean, as the
# top's own do (Floorplan, Clock trees). Sign-off counts the top's registers
# alone, since it sees the slices as timing views.
CORE_PERIOD_PS = 888.8
ARRIVAL_LIMIT_PCT = 5.0
CLOCK = "core_clk"

TITLE = re.compile(r"^Clock latency at (\w+), ps")
HEADER = ["clock", "group", "count", "min", "mean", "max", "skew"]
ROW = re.compile(r"^(\S+)\s+(.+?)\s+(\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$")
COPY = re.compile(r"^u_slice\d+$")


class Unreadable(Exception):
    pass


def read_table(path):
    """Corner and groups of one clocks.txt: (clock, group) -> (count, min, mean, max)."""
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if len(lines) < 3:
        raise Unreadable(f"{path} is short")
    title = TITLE.match(lines[0])
    if not title or lines[1].split() != HEADER:
        raise Unreadable(f"{path}: no title or header line")
    groups = {}
    for number, line in enumerate(lines[2:], start=3):
        if not line.strip():
            break
        found = ROW.match(line)
        if not found:
            raise Unreadable(f"{path}:{number}: unparsed line")
        clock, group = found.group(1), found.group(2)
        groups[(clock, group)] = (int(found.group(3)), *(float(found.group(k)) for k in (4, 5, 6)))
    return title.group(1), groups


def judge(corner, groups, limit):
    """Worst distance of a slice register from the top's mean, and the copy that has it."""
    for group in ("top", "slices"):
        if (CLOCK, group) not in groups or groups[(CLOCK, group)][0] == 0:
            raise Unreadable(f"{corner}: no {CLOCK} registers in group '{group}'")
    copies = sorted(group for clock, group in groups if clock == CLOCK and COPY.match(group))
    if not copies:
        raise Unreadable(f"{corner}: no {CLOCK} group of a slice copy")
    mean = groups[(CLOCK, "top")][2]
    worst, where = 0.0, None
    for copy in copies:
        _, early, _, late = groups[(CLOCK, copy)]
        for distance in (late - mean, early - mean):
            if abs(distance) >= abs(worst):
                worst, where = distance, copy
    _, early, _, late = groups[(CLOCK, "slices")]
    # The copies together must make up the slices' group
    if min(groups[(CLOCK, copy)][1] for copy in copies) != early or \
            max(groups[(CLOCK, copy)][3] for copy in copies) != late:
        raise Unreadable(f"{corner}: the slice copies do not span the group 'slices'")
    passed = abs(worst) <= limit
    side = "late" if worst >= 0 else "early"
    print(f"{'PASS' if passed else 'FAIL'} {corner}: slice registers {early:.2f} to {late:.2f} ps, the top's mean {mean:.2f} ps, "
          f"worst {abs(worst):.2f} ps {side} ({where}), limit {limit:.2f} ps")
    return passed, abs(worst), where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="clocks.txt of each corner, from the flat clock report")
    args = parser.parse_args()

    limit = CORE_PERIOD_PS * ARRIVAL_LIMIT_PCT / 100.0
    results = []
    try:
        corners = set()
        for path in args.tables:
            corner, groups = read_table(path)
            if corner in corners:
                raise Unreadable(f"corner {corner} given twice")
            corners.add(corner)
            results.append((corner, *judge(corner, groups, limit)))
    except Unreadable as error:
        print(f"clock arrival FAIL: {error}")
        return 1

    corner, _, worst, where = max(results, key=lambda result: result[2])
    passed = all(result[1] for result in results)
    print(f"clock arrival {'PASS' if passed else 'FAIL'}: slice registers at most {worst:.2f} ps from the top's mean "
          f"({corner}, {where}), limit {limit:.2f} ps")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
