#!/usr/bin/env python3
"""Write the top's bump feed points into the [power] table of its sign-off configuration."""

import argparse
import csv
import math
import sys

BEGIN = "# Bump feed points, written by scripts/bump_sources.py from the power grid stage"
END = "# End of bump feed points"


def read_feeds(path):
    feeds = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            box = [float(row[key]) for key in ("x_min", "y_min", "x_max", "y_max")]
            feeds.append((row["net"], row["layer"], box, float(row["strap_width"])))
    if not feeds:
        raise ValueError(f"{path} lists no feed")
    return feeds


# Points along the middle of each strap piece under a pad, at most the given
# distance apart. Sign-off feeds a square of the strap's width around each
# point, so the points keep half that width in from the pad's edges, and a
# piece shorter than the strap is wide gets one point in its middle.
def feed_points(feeds, step):
    points = {}
    for net, layer, (x_min, y_min, x_max, y_max), strap_width in feeds:
        vertical = y_max - y_min >= x_max - x_min
        start, end = (y_min, y_max) if vertical else (x_min, x_max)
        inset = min(strap_width, end - start) / 2
        span = end - start - 2 * inset
        count = 1 + math.ceil(span / step - 1e-9) if span > 0 else 1
        for index in range(count):
            along = start + inset + (span * index / (count - 1) if count > 1 else 0)
            x = (x_min + x_max) / 2 if vertical else along
            y = along if vertical else (y_min + y_max) / 2
            points.setdefault(net, []).append((layer, round(x, 3), round(y, 3)))
    return points


def power_block(points):
    lines = [BEGIN]
    for net in sorted(points):
        lines.append(f"sources.{net} = [")
        lines.extend(f'    ["{layer}", {x}, {y}],' for layer, x, y in points[net])
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--feeds", required=True, help="bump_feeds.tsv of the power grid stage")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    parser.add_argument("--step", type=float, default=2.0, help="distance between points, um")
    parser.add_argument("--check", action="store_true", help="fail if the configuration is not up to date")
    args = parser.parse_args()

    try:
        block = power_block(feed_points(read_feeds(args.feeds), args.step))
        text = open(args.config).read()
    except (OSError, KeyError, ValueError) as error:
        print(f"bump_sources.py: {error}", file=sys.stderr)
        return 1

    if BEGIN in text:
        if END not in text:
            print(f"bump_sources.py: {args.config} has no end marker", file=sys.stderr)
            return 1
        head, rest = text.split(BEGIN, 1)
        tail = rest.split(END, 1)[1].lstrip("\n")
        updated = head + block + ("\n" + tail if tail else "")
    else:
        updated = text.rstrip("\n") + "\n\n[power]\n" + block

    if args.check:
        if updated != text:
            print(f"bump_sources.py: {args.config} does not hold the bumps of {args.feeds}", file=sys.stderr)
            return 1
        print(f"bump_sources.py: {args.config} is up to date")
        return 0
    with open(args.config, "w") as handle:
        handle.write(updated)
    counts = ", ".join(f"{net} {len(items)}" for net, items in sorted(feed_points(read_feeds(args.feeds), args.step).items()))
    print(f"bump_sources.py: {counts} feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
