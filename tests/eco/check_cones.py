#!/usr/bin/env python3
"""Compare the summary of scripts/eco_cones.py with the changes that a module pair must give."""
import argparse
import re
import sys
from pathlib import Path

KINDS = {"changed": "changed endpoints", "new": "new registers", "removed": "removed registers"}


class Unreadable(Exception):
    pass


def read_summary(path):
    """Listed names of each section, and the counts of the others."""
    lines = Path(path).read_text().splitlines()
    found = {}
    counts = {}
    index = 0
    while index < len(lines):
        heading = re.fullmatch(r"([a-z ]+): (\d+)(?: \(.*\))?", lines[index])
        index += 1
        if not heading:
            continue
        title, count = heading[1], int(heading[2])
        counts[title] = count
        if title not in KINDS.values():
            continue
        names = []
        while index < len(lines) and lines[index].startswith("  "):
            names.append(lines[index].split()[0])
            index += 1
        if len(names) != count:
            raise Unreadable(f"{title}: {count} counted, {len(names)} listed")
        found[title] = names
    missing = [title for title in KINDS.values() if title not in found]
    if missing:
        raise Unreadable(f"no {', '.join(missing)} in {path}")
    return found, counts


def register_name(name):
    """A register without the suffix that synthesis gives its kind of flop."""
    return name.split("$_")[0]


def read_expected(path):
    expected = {kind: set() for kind in KINDS}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) != 2 or words[0] not in KINDS:
            raise Unreadable(f"{path} line {number}: '{line}' is not one of {', '.join(KINDS)} and a name")
        expected[words[0]].add(words[1])
    return expected


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary")
    choice = parser.add_mutually_exclusive_group(required=True)
    choice.add_argument("--expect", help="file of the changes that the pair must give")
    choice.add_argument("--unchanged", action="store_true",
                        help="the pair computes the same: no change, new cell or unread cell")
    args = parser.parse_args()

    try:
        found, counts = read_summary(args.summary)
        expected = read_expected(args.expect) if args.expect else {kind: set() for kind in KINDS}
    except (OSError, Unreadable) as error:
        print(f"eco-cones FAIL: {error}")
        return 1

    problems = []
    for kind, title in KINDS.items():
        names = found[title] if kind == "changed" else [register_name(name) for name in found[title]]
        for name in sorted(set(names) - expected[kind]):
            problems.append(f"{name} {kind}, not expected")
        for name in sorted(expected[kind] - set(names)):
            problems.append(f"{name} expected {kind}, not found")
    if args.unchanged:
        for title in ("new cone cells", "cells of the routed release netlist left unread"):
            if title not in counts:
                problems.append(f"no count of {title}")
            elif counts[title]:
                problems.append(f"{counts[title]} {title}")

    for problem in problems:
        print(f"FAIL {problem}")
    figure = ", ".join(f"{len(found[title])} {title}" for title in KINDS.values())
    if problems:
        print(f"eco-cones FAIL: {len(problems)} differences; {figure}")
        return 1
    print(f"eco-cones PASS: {figure}, as {'expected' if args.expect else 'the pair must give when unchanged'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
