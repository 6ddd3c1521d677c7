#!/usr/bin/env python3
"""Design file of a revision: the release design file with its sources and
bench taken from the patched copy, and the revision's bench runs added."""
import argparse
import json
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, type=Path, help="design file of the release")
    parser.add_argument("--source", required=True, help="folder of the patched copy of rtl/ and tb/")
    parser.add_argument("--run", action="append", default=[], help="bench run to add, as plusargs")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    design = json.loads(args.design.read_text())
    prefix = args.source.rstrip("/") + "/"
    moved = lambda files: [prefix + name if name.startswith(("rtl/", "tb/")) else name for name in files]
    design["files"] = moved(design["files"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    for run in args.run:
        if run not in design["bench"]["plusargs"]:
            design["bench"]["plusargs"].append(run)
    for name in design["files"] + design["bench"]["files"]:
        if not Path(name).is_file():
            raise SystemExit(f"eco_design: {name} is missing")
    args.out.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
