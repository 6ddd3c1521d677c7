#!/usr/bin/env python3
"""Flow slack against sign-off slack at the worst endpoints of each mode and corner.

The flow's slacks come from timing_correlation.tcl, one file for each mode
and corner. Sign-off's come from the endpoint lists (timing/MODE/CORNER/sta.tsv)
of a sign-off run's output folder, whose worst slacks must agree with those
of the list itself and with the figures of its report.json. An endpoint is
compared when both lists hold it. Both timers read a hardened block through
its timing view, so an endpoint inside a block is one of its pins; a block
read flat by either would show as endpoints that the other does not see.
Paths that begin or end at a port are counted apart, since their budgets
count from a reference register that the constraints pick in each session.

Few port paths are among the worst endpoints, so a second table compares
every port path that both lists hold. An endpoint is a port path when the
flow's worst path to it begins or ends at a port, as in the first table, so
sign-off's count of port paths can differ from the compared one where the two
timers find their worst paths from different startpoints. The --tsv file
holds the rows of both tables, marked worst or ports in its last column, so
an endpoint in both selections is written twice.

    timing_correlation.py SIGNOFF_OUT FLOW_TSV... [--count 200] [--limit 3]
        [--corner slow=SS --corner fast=FF] [--blocks 'u_slice*'] [--tsv FILE]

Exits 1 when an endpoint of either table differs by more than --limit ps,
and 2 when an input is missing, incomplete or disagrees with itself.
"""
import argparse
import fnmatch
import json
import os
import sys


class InputError(Exception):
    pass


def read_flow(paths):
    slacks = {}
    for path in paths:
        read_flow_file(path, slacks)
    return slacks


def read_flow_file(path, slacks):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["mode", "corner", "side", "check", "endpoint", "slack_ps"]:
            raise InputError(f"{path}: not a file of timing_correlation.tcl")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise InputError(f"{path}:{number}: {len(fields)} fields, not 7")
            mode, corner, side, check, endpoint, slack, start = fields
            key = (mode, corner, side)
            value = float(slack)
            table = slacks.setdefault(key, {})
            if endpoint not in table or value < table[endpoint][0]:
                table[endpoint] = (value, check, start)
    if not number_of_lines(path):
        raise InputError(f"{path}: no slacks")


def number_of_lines(path):
    with open(path) as handle:
        return sum(1 for _ in handle) - 1


def read_signoff(folder, mode, corner):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    table = {}
    worst = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    raise InputError(f"{path}:{number}: a slack line of {len(fields)} fields")
                side, check, value, endpoint, start = fields[1], fields[2], float(fields[4]) * 1e3, fields[5], fields[6]
                entries = table.setdefault(side, {})
                if endpoint not in entries or value < entries[endpoint][0]:
                    entries[endpoint] = (value, check, start)
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2]) * 1e3
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise InputError(f"{path} has no end line, so the run that wrote it stopped")
    for side in ("max", "min"):
        if side not in table or side not in worst:
            raise InputError(f"{path}: no {side} slacks")
        listed = min(value for value, _, _ in table[side].values())
        if abs(listed - worst[side]) > 0.05:
            raise InputError(f"{path}: worst {side} slack {worst[side]:.3f} ps, but its endpoints' least is {listed:.3f} ps")
    return table, worst


def signoff_figures(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    figures = {}

    def collect(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key.startswith(("setup_slack_", "hold_slack_")) and isinstance(value, (int, float)):
                    figures[key] = value
                else:
                    collect(value)
        elif isinstance(node, list):
            for item in node:
                collect(item)

    collect(report)
    return figures


def port_path(endpoint, start):
    return "/" not in endpoint or "/" not in start


def compare(flow, signoff, count, blocks):
    """Worst endpoints of each side and their differences (flow minus sign-off)."""
    worst_signoff = sorted(signoff, key=lambda name: signoff[name][0])[:count]
    worst_flow = sorted(flow, key=lambda name: flow[name][0])[:count]
    chosen = list(dict.fromkeys(worst_signoff + worst_flow))
    rows = []
    for endpoint in chosen:
        if endpoint in flow and endpoint in signoff:
            port = port_path(endpoint, flow[endpoint][2])
            rows.append((endpoint, flow[endpoint][0], signoff[endpoint][0], port))
    return rows, selection_counts(flow, signoff, worst_signoff, worst_flow, len(rows), blocks)


def compare_ports(flow, signoff, blocks):
    """Port paths of each side, and the differences where both hold one, in order of sign-off slack."""
    ports_signoff = [name for name, (_, _, start) in signoff.items() if port_path(name, start)]
    ports_flow = [name for name, (_, _, start) in flow.items() if port_path(name, start)]
    shared = sorted((name for name in ports_flow if name in signoff), key=lambda name: signoff[name][0])
    rows = [(name, flow[name][0], signoff[name][0], True) for name in shared]
    return rows, selection_counts(flow, signoff, ports_signoff, ports_flow, len(rows), blocks)


def selection_counts(flow, signoff, chosen_signoff, chosen_flow, compared, blocks):
    def inside(endpoint):
        return any(fnmatch.fnmatchcase(endpoint, pattern + "/*") or fnmatch.fnmatchcase(endpoint, pattern + ".*")
                   for pattern in blocks)

    return {
        "signoff_chosen": len(chosen_signoff),
        "signoff_in_blocks": sum(1 for name in chosen_signoff if inside(name)),
        "signoff_unseen": sum(1 for name in chosen_signoff if name not in flow),
        "flow_chosen": len(chosen_flow),
        "flow_in_blocks": sum(1 for name in chosen_flow if inside(name)),
        "flow_unseen": sum(1 for name in chosen_flow if name not in signoff),
        "compared": compared,
    }


def summarize(rows, limit):
    differences = [flow_slack - signoff_slack for _, flow_slack, signoff_slack, _ in rows]
    return (max(differences, key=abs), sum(differences) / len(differences),
            sum(abs(d) for d in differences) / len(differences), sum(1 for d in differences if abs(d) > limit))


def print_table(title, selection, results):
    print(title)
    print(f"{'mode':8s} {'corner':6s} {'check':5s} {'sign-off':>9s} {'compared':>8s} {'ports':>5s} {'worst':>8s} {'no port':>8s} {'mean':>7s} {'mean abs':>8s} {'over':>5s}  "
          f"endpoints (sign-off {selection}: in slices, unseen by flow; flow {selection}: slice pins, unseen by sign-off)")
    over = 0
    for mode, corner, check, signoff_worst, largest, inner, mean, mean_abs, beyond, counts, ports in results:
        over += beyond
        inner_text = f"{inner:+8.2f}" if inner is not None else f"{'-':>8s}"
        print(f"{mode:8s} {corner:6s} {check:5s} {signoff_worst:9.2f} {counts['compared']:8d} {ports:5d} {largest:+8.2f} {inner_text} {mean:+7.2f} {mean_abs:8.2f} {beyond:5d}  "
              f"{counts['signoff_chosen']}: {counts['signoff_in_blocks']}, {counts['signoff_unseen']}; "
              f"{counts['flow_chosen']}: {counts['flow_in_blocks']}, {counts['flow_unseen']}")
    return over


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff_out")
    parser.add_argument("flow_tsv", nargs="+")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--limit", type=float, default=3.0, help="ps")
    parser.add_argument("--corner", action="append", default=None, help="FLOW=SIGNOFF, such as slow=SS")
    parser.add_argument("--blocks", action="append", default=None, help="instance pattern of a hardened block")
    parser.add_argument("--tsv", help="file for every compared endpoint of both tables")
    args = parser.parse_args()
    corners = dict(item.split("=", 1) for item in (args.corner or ["slow=SS", "fast=FF"]))
    blocks = args.blocks or ["u_slice*"]

    try:
        flow = read_flow(args.flow_tsv)
        figures = signoff_figures(args.signoff_out)
        modes = sorted({mode for mode, _, _ in flow}, key=["func", "mbist", "shift", "capture"].index)
        results = []
        port_results = []
        details = []
        for mode in modes:
            for flow_corner, corner in corners.items():
                table, worst = read_signoff(args.signoff_out, mode, corner)
                for side, check in (("max", "setup"), ("min", "hold")):
                    figure = f"{check}_slack_{mode}_{corner}_ns"
                    if figure not in figures:
                        raise InputError(f"report.json has no figure {figure}")
                    if abs(figures[figure] * 1e3 - worst[side]) > 0.1:
                        raise InputError(f"{figure} is {figures[figure] * 1e3:.3f} ps in report.json, {worst[side]:.3f} ps in its endpoint list")
                    if (mode, flow_corner, side) not in flow:
                        raise InputError(f"{args.flow_tsv}: no {side} slacks of {mode} at {flow_corner}")
                    rows, counts = compare(flow[(mode, flow_corner, side)], table[side], args.count, blocks)
                    if not rows:
                        raise InputError(f"{mode} {corner} {check}: no endpoint that both timers see")
                    largest, mean, mean_abs, beyond = summarize(rows, args.limit)
                    inner = [f - s for _, f, s, port in rows if not port] or [0.0]
                    results.append((mode, corner, check, worst[side], largest, max(inner, key=abs),
                                    mean, mean_abs, beyond, counts, sum(1 for row in rows if row[3])))
                    details += [(mode, corner, check, name, f, s, port, "worst") for name, f, s, port in rows]

                    rows, counts = compare_ports(flow[(mode, flow_corner, side)], table[side], blocks)
                    if not rows:
                        raise InputError(f"{mode} {corner} {check}: no port path that both timers see")
                    largest, mean, mean_abs, beyond = summarize(rows, args.limit)
                    port_results.append((mode, corner, check, worst[side], largest, None,
                                         mean, mean_abs, beyond, counts, len(rows)))
                    details += [(mode, corner, check, name, f, s, port, "ports") for name, f, s, port in rows]
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"timing_correlation: {error}", file=sys.stderr)
        return 2

    over = print_table(f"Flow against sign-off, {args.count} worst endpoints of each, slacks in ps, difference = flow - sign-off",
                       "worst", results)
    print(f"{over} compared endpoints differ by more than {args.limit} ps")

    print()
    port_over = print_table("Flow against sign-off, every port path that both timers see, slacks in ps, difference = flow - sign-off",
                            "port paths", port_results)
    print(f"{port_over} port paths differ by more than {args.limit} ps")

    if args.tsv:
        with open(args.tsv, "w") as handle:
            handle.write("mode\tcorner\tcheck\tendpoint\tport_path\tflow_ps\tsignoff_ps\tdifference_ps\tselection\n")
            for mode, corner, check, name, flow_slack, signoff_slack, port, selection in details:
                handle.write(f"{mode}\t{corner}\t{check}\t{name}\t{int(port)}\t{flow_slack:.3f}\t{signoff_slack:.3f}\t{flow_slack - signoff_slack:.3f}\t{selection}\n")
    return 1 if over or port_over else 0


if __name__ == "__main__":
    sys.exit(main())
