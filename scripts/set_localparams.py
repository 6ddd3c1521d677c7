#!/usr/bin/env python3
"""Set localparam values in a copy of the RTL, each exactly once."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", required=True, type=Path, help="folder that holds the copy")
    parser.add_argument("marks", nargs="+", help="FILE:NAME:VALUE")
    args = parser.parse_args()

    for mark in args.marks:
        name_of_file, name, value = mark.split(":", 2)
        path = args.root / name_of_file
        text = path.read_text()
        pattern = re.compile(r"(localparam\b[^;=]*\b%s\s*=\s*)([^;]+)(;)" % re.escape(name))
        text, count = pattern.subn(lambda match: match.group(1) + value + match.group(3), text)
        if count != 1:
            sys.exit(f"set_localparams: {name} found {count} times in {path}, once needed")
        path.write_text(text)
        print(f"{name_of_file}: {name} = {value}")


if __name__ == "__main__":
    main()
