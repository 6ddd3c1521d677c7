#!/usr/bin/env python3
"""Checks of a patched netlist that equal signatures do not make. Every
endpoint that the patch rebuilt must read the same registers and ports as
in the revision, since a cone could otherwise take a constant net from an
unrelated part of the release. No combinational cell may be left unread
that the routed netlist still read, or the sweep of the old cones stopped
short."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from eco_cones import Netlist, liberty_views  # noqa: E402
from check_cones import Unreadable, read_summary  # noqa: E402


def unread_cells(netlist):
    """Combinational cells none of whose outputs is read."""
    read = {net for name in netlist.instances for pin, net in netlist.instances[name][1].items() if netlist.is_input(name, pin)}
    read |= {port for port, direction in netlist.ports.items() if direction == "output"}
    unread = set()
    for name, (cell, pins) in netlist.instances.items():
        if netlist.sequential(name):
            continue
        outputs = [net for pin, net in pins.items() if not netlist.is_input(name, pin)]
        if outputs and not any(net in read for net in outputs):
            unread.add(name)
    return unread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", required=True, help="summary of the pair, whose changed endpoints are compared")
    parser.add_argument("--routed", required=True, help="netlist that the patch was applied to")
    parser.add_argument("--patched", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    try:
        found, _ = read_summary(args.summary)
    except (OSError, Unreadable) as error:
        print(f"check_patched FAIL: {error}")
        return 1
    endpoints = [tuple(point.rsplit("/", 1)) for point in found["changed endpoints"]]
    if not endpoints:
        print(f"check_patched FAIL: no changed endpoint in {args.summary}")
        return 1

    directions, functions = liberty_views(args.liberty)
    routed = Netlist(args.routed, directions, functions)
    patched = Netlist(args.patched, directions, functions)
    revision = Netlist(args.revision, directions, functions)
    patched_points = patched.endpoints()
    revision_points = revision.endpoints()
    problems = []

    # Leaves of the rebuilt endpoints
    for point in endpoints:
        if point not in patched_points or point not in revision_points:
            problems.append(f"{'/'.join(point)} is missing from the {'patched' if point not in patched_points else 'revision'} netlist")
            continue
        patched_leaves = patched.leaves(patched_points[point])
        revision_leaves = revision.leaves(revision_points[point])
        if patched_leaves != revision_leaves:
            extra = sorted(patched_leaves - revision_leaves)
            lacking = sorted(revision_leaves - patched_leaves)
            problems.append(f"{'/'.join(point)} reads {len(extra)} leaves more ({', '.join(extra[:3])}) "
                            f"and {len(lacking)} fewer ({', '.join(lacking[:3])})")
    rebuilt = len(endpoints) - len(problems)

    # Cells left unread
    left = sorted(unread_cells(patched) - unread_cells(routed))
    if left:
        problems.append(f"{len(left)} cells left unread that the routed netlist read ({', '.join(left[:3])})")

    for problem in problems:
        print(f"FAIL {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"check_patched {verdict}: {rebuilt} of {len(endpoints)} rebuilt endpoints read the revision's leaves, "
          f"{len(left)} cells left unread")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
