#!/usr/bin/env python3
"""The synthesized netlist as a layout might leave it: a buffer on the output
of one register, with every load of that output moved behind it."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from apply_patch import write_netlist  # noqa: E402
from eco_cones import read_netlist, register_name  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="register whose output gets the buffer")
    parser.add_argument("--pin", default="QN")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    module = re.search(r"\bmodule\s+(\S+?)\s*\(", Path(args.netlist).read_text())
    ports, instances = read_netlist(args.netlist)
    instances = {name: (cell, dict(pins)) for name, (cell, pins) in instances.items()}
    drivers = [name for name in instances if register_name(name) == args.register]
    if len(drivers) != 1:
        raise SystemExit(f"routed_copy: {len(drivers)} registers named {args.register}")
    net = instances[drivers[0]][1].get(args.pin)
    if not net or net in ports:
        raise SystemExit(f"routed_copy: {drivers[0]}/{args.pin} drives no internal net")
    moved = 0
    for name, (cell, pins) in instances.items():
        for pin, pin_net in pins.items():
            if pin_net == net and name != drivers[0]:
                pins[pin] = "routed_buffer_net"
                moved += 1
    if not moved:
        raise SystemExit(f"routed_copy: {net} has no load")
    instances["routed_buffer"] = (args.buffer, {"A": net, "Y": "routed_buffer_net"})
    write_netlist(args.out, module[1], ports, instances)
    print(f"routed_copy: {args.buffer} on {net} of {drivers[0]}, {moved} loads moved behind it")


if __name__ == "__main__":
    main()
