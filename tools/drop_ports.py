#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires, for the equivalence job."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: drop_ports.py NETLIST COPY PORT...", file=sys.stderr)
        return 2
    source, copy, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()
    head_end = text.index(");")
    head = text[:head_end]
    for port in ports:
        head, count = re.subn(r"\s*\b%s\b,?" % re.escape(port), "", head, count=1)
        if count != 1:
            print(f"drop_ports.py: no port {port} in {source}", file=sys.stderr)
            return 1
    head = re.sub(r",\s*$", "", head)
    body = text[head_end:]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            print(f"drop_ports.py: no output declaration of {port} in {source}", file=sys.stderr)
            return 1
    open(copy, "w").write(head + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
