#!/usr/bin/env python3
"""Apply a patch of scripts/eco_cones.py to a netlist, as a layout stage
applies it to the routed database, and write the patched netlist. New
registers take the clock net of the register named beside them, changed
endpoints move to their new sources, and the cells that the summary lists
as left unread are removed. Scan stitching is left out."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from eco_cones import read_netlist  # noqa: E402

PATCH_LISTS = ("eco_new_cells", "eco_new_registers", "eco_removed_registers", "eco_connections", "eco_endpoints")
SIMPLE = re.compile(r"[A-Za-z_][\w$]*")
BIT = re.compile(r"([A-Za-z_][\w$]*)\[(\d+)\]")


def tcl_words(text):
    """Words of a Tcl list, one level of braces taken off."""
    words = []
    depth = 0
    word = None
    for char in text:
        if depth == 0 and char.isspace():
            if word is not None:
                words.append(word)
                word = None
            continue
        if char == "{":
            depth += 1
            if depth == 1:
                word = word or ""
                continue
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise SystemExit(f"apply_patch: unbalanced braces in '{text}'")
            if depth == 0:
                continue
        word = (word or "") + char
    if depth:
        raise SystemExit(f"apply_patch: unbalanced braces in '{text}'")
    if word is not None:
        words.append(word)
    return words


def read_patch(path):
    text = Path(path).read_text()
    lists = {}
    for name, body in re.findall(r"^set (\w+) \{\n(.*?)^\}$", text, re.M | re.S):
        lists[name] = [tcl_words(item) for item in tcl_words(body)]
    missing = [name for name in PATCH_LISTS if name not in lists]
    if missing:
        raise SystemExit(f"apply_patch: {path} has no {', '.join(missing)}")
    return lists


def read_unread(path):
    """Cells that the summary lists as left unread in the routed netlist."""
    lines = Path(path).read_text().splitlines()
    for index, line in enumerate(lines):
        heading = re.fullmatch(r"cells of the routed release netlist left unread: (\d+)", line)
        if heading:
            names = [row.split()[0] for row in lines[index + 1:index + 1 + int(heading[1])] if row.startswith("  ")]
            if len(names) != int(heading[1]):
                raise SystemExit(f"apply_patch: {path} lists {len(names)} of {heading[1]} unread cells")
            return names
    raise SystemExit(f"apply_patch: no unread cells in {path}")


CONSTANT = re.compile(r"\d*'[bh][0-9a-fx]+")


def escaped(name):
    return name if SIMPLE.fullmatch(name) else f"\\{name} "


def net_text(net):
    return net if BIT.fullmatch(net) or CONSTANT.fullmatch(net) else escaped(net)


def write_netlist(path, module, ports, instances):
    buses = {}
    for port, direction in ports.items():
        bit = BIT.fullmatch(port)
        base, index = (bit[1], int(bit[2])) if bit else (port, None)
        entry = buses.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(index)
    nets = {net for _, pins in instances.values() for net in pins.values()}
    wires = {}
    for net in sorted(nets):
        bit = BIT.fullmatch(net)
        base = bit[1] if bit else net
        if base in buses or CONSTANT.fullmatch(net) or not net:
            continue
        wires.setdefault(base, []).extend([int(bit[2])] if bit else [])

    def declaration(kind, name, indices):
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        return f"  {kind} {width}{escaped(name)};\n"

    with open(path, "w") as handle:
        handle.write(f"module {module}({', '.join(buses)});\n")
        handle.writelines(declaration(direction, name, indices) for name, (direction, indices) in buses.items())
        handle.writelines(declaration("wire", name, indices) for name, indices in wires.items())
        for name, (cell, pins) in instances.items():
            connections = ",\n".join(f"    .{pin}({net_text(net)})" for pin, net in pins.items())
            handle.write(f"  {cell} {escaped(name)} (\n{connections}\n  );\n")
        handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist that the patch was made against")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--sweep", help="summary whose unread cells are removed")
    parser.add_argument("--keep-endpoint", action="append", default=[],
                        help="endpoint (register/pin) left on its old net, a deliberately bad patch")
    parser.add_argument("--prefix", default="eco_", help="prefix of nets made for register outputs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    module = re.search(r"\bmodule\s+(\S+?)\s*\(", text)
    ports, instances, aliases = read_netlist(args.netlist, aliases=True)
    if aliases:
        raise SystemExit(f"apply_patch: {args.netlist} has assign statements")
    instances = {name: (cell, dict(pins)) for name, (cell, pins) in instances.items()}
    known = {net for _, pins in instances.values() for net in pins.values()} | set(ports)
    patch = read_patch(args.patch)

    def instance(name):
        if name not in instances:
            raise SystemExit(f"apply_patch: no instance {name}")
        return instances[name]

    def source_net(source):
        kind = source[0]
        if kind == "new":
            known.add(source[1])
            return source[1]
        if kind == "net":
            if source[1] not in known:
                raise SystemExit(f"apply_patch: the patch reads net {source[1]}, which the netlist lacks")
            return source[1]
        if kind == "port":
            if ports.get(source[1]) != "input":
                raise SystemExit(f"apply_patch: no input port {source[1]}")
            return source[1]
        if kind == "pin":
            pins = instance(source[1])[1]
            if not pins.get(source[2]):
                pins[source[2]] = args.prefix + re.sub(r"\W", "_", source[1]) + "_" + source[2]
                known.add(pins[source[2]])
            return pins[source[2]]
        raise SystemExit(f"apply_patch: unknown source {source}")

    for name in patch["eco_removed_registers"]:
        instance(name[0])
        del instances[name[0]]
    new_registers = set()
    for name, cell, like in patch["eco_new_registers"]:
        clock = instance(like)[1].get("CLK")
        if not clock:
            raise SystemExit(f"apply_patch: {like} has no clock")
        instances[name] = (cell, {"CLK": clock})
        new_registers.add(name)
    for name, cell in patch["eco_new_cells"]:
        if name in instances:
            raise SystemExit(f"apply_patch: new cell {name} is already in the netlist")
        instances[name] = (cell, {})
    for name, pin, source in patch["eco_connections"]:
        instance(name)[1][pin] = source_net(tcl_words(source))
    kept = set(args.keep_endpoint)
    moved = 0
    for name, pin, source in patch["eco_endpoints"]:
        endpoint = f"{name.split('$_')[0]}/{pin}"
        if endpoint in kept:
            kept.discard(endpoint)
            continue
        if name in new_registers and pin == "CLK":
            continue
        instance(name)[1][pin] = source_net(tcl_words(source))
        moved += 1
    if kept:
        raise SystemExit(f"apply_patch: no endpoint {', '.join(sorted(kept))} in the patch")
    unread = read_unread(args.sweep) if args.sweep else []
    for name in unread:
        instance(name)
        del instances[name]

    write_netlist(args.out, module[1], ports, instances)
    print(f"apply_patch: {len(patch['eco_new_cells'])} cells and {len(new_registers)} registers added, "
          f"{moved} endpoints moved" + (f" ({', '.join(args.keep_endpoint)} kept)" if args.keep_endpoint else "")
          + (f", {len(unread)} unread cells removed" if args.sweep else ""))


if __name__ == "__main__":
    main()
