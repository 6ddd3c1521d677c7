#!/usr/bin/env python3
"""Functional patch of a routed level from two synthesized netlists.

Every net of the release netlist and of the revised netlist gets a
signature: random words at ports and at the outputs of registers, memories
and blocks (the same word for the same name in both), carried through each
cell by its Liberty function. An endpoint (an input of a register, memory
or block, or an output port) whose signature differs between the two
netlists has changed. Its new fan-in cone is rebuilt from the revised
netlist, reusing every net of the routed database whose signature exists
in the release netlist, so that only logic that is really new is added.
Synthesis maps unchanged logic differently from run to run, which is why
the nets are matched by function and not by structure. A false match of
8192-bit signatures is not a practical risk, and the equivalence proof of
the patched netlist against the revision's synthesis would show one.

The result is a Tcl file of lists for a layout stage to apply to the routed
database, as revision 1.1's eco stage did (commit ed2d4ce), and a summary of
what the patch needs."""
import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fakeram|dbe_slice)")
TIE = {"TIEHIx1": 1, "TIELOx1": 0}


def liberty_views(paths):
    """Cell -> {pin: direction} and cell -> {output pin: function} from Liberty files."""
    directions = {}
    functions = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)")
    pin_pattern = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
    function_pattern = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = pin_pattern.match(line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return directions, functions


def split_nets(text):
    """Nets of a connection, most significant first for a concatenation."""
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def read_netlist(path, aliases=False):
    """Ports, instances {name: (cell, {pin: net})} and assigns of a flat netlist."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+?)\s*\(", text)
    if not module:
        raise SystemExit(f"eco_cones: no module in {path}")
    body = text[module.end():]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(bound) for bound in width[1:-1].split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    token = r"(\\\S+|[A-Za-z_][\w$]*)"
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+" + token + r"\s*\((.*?)\);", body, re.M | re.S):
        cell, name, connections = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^)]*?)\s*\)", connections):
            nets = split_nets(net)
            if len(nets) == 1:
                pins[pin] = clean(nets[0])
            else:
                for index, bit in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = clean(bit)
        instances[name] = (cell, pins)
    assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M))
    if aliases:
        return ports, instances, {clean(port): clean(net) for port, net in assigns.items()}
    if assigns:
        raise SystemExit(f"eco_cones: {path} has assign statements, which this script does not follow")
    return ports, instances


def clean(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:]
    return net


def register_name(name):
    """A register's name without the suffix that synthesis gives its kind of flop."""
    return name.split("$_")[0]


def base_pin(pin):
    return pin.split("[")[0]


WIDTH = 8192
MASK = (1 << WIDTH) - 1


def leaf_signature(*names):
    """Random word of a leaf, the same in both netlists for the same name."""
    seed = "/".join(names).encode()
    words = b"".join(hashlib.blake2b(seed, digest_size=64, salt=index.to_bytes(16, "big")).digest()
                     for index in range(WIDTH // 512))
    return int.from_bytes(words, "big")


def compile_function(text, pins):
    """Python function of signature words from a Liberty function."""
    if text.strip() == "0":
        return lambda values: 0
    if text.strip() == "1":
        return lambda values: MASK
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for pin in sorted(pins, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % re.escape(pin), "values[%r]" % pin, expression)
    code = compile(expression, "<liberty>", "eval")
    return lambda values: eval(code, {}, {"values": values}) & MASK


class Netlist:
    """A flat netlist whose nets carry signatures: random words at ports and
    at the outputs of registers, memories and blocks, propagated through
    every cell by its Liberty function. Nets of equal signature compute the
    same function of the same leaves."""

    def __init__(self, path, directions, functions):
        self.ports, self.instances = read_netlist(path)
        self.functions = functions
        self.compiled = {}
        self.driver = {}
        self.inputs = defaultdict(set)
        for name, (cell, pins) in self.instances.items():
            pin_directions = directions.get(cell)
            if pin_directions is None:
                raise SystemExit(f"eco_cones: no Liberty view of {cell} ({name})")
            for pin, net in pins.items():
                direction = pin_directions.get(base_pin(pin)) or pin_directions.get(pin)
                if direction is None:
                    raise SystemExit(f"eco_cones: {cell} has no pin {pin}")
                if direction != "output":
                    self.inputs[name].add(pin)
                elif net not in ("", "1'b0", "1'b1", "1'bx"):
                    self.driver[net] = (name, pin)
        self.signatures = {"1'b0": 0, "1'b1": MASK}

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def is_input(self, name, pin):
        return pin in self.inputs[name]

    def signature(self, net):
        """Signature of a net, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current not in self.driver:
                if self.ports.get(current) == "input":
                    self.signatures[current] = leaf_signature("port", current)
                else:
                    self.signatures[current] = leaf_signature("undriven", current)
                stack.pop()
                continue
            name, pin = self.driver[current]
            cell, pins = self.instances[name]
            if self.sequential(name):
                self.signatures[current] = leaf_signature("out", register_name(name), pin)
                stack.pop()
                continue
            inputs = [(input_pin, pins[input_pin]) for input_pin in sorted(self.inputs[name])]
            missing = [input_net for _, input_net in inputs if input_net not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            values = {input_pin: self.signatures[input_net] for input_pin, input_net in inputs}
            text = self.functions.get(cell, {}).get(pin)
            if text is None:
                raise SystemExit(f"eco_cones: {cell}/{pin} has no function")
            if (cell, pin) not in self.compiled:
                self.compiled[(cell, pin)] = compile_function(text, list(values))
            self.signatures[current] = self.compiled[(cell, pin)](values)
            stack.pop()
        return self.signatures[net]

    def leaves(self, net):
        """Names of the ports and registers in a net's fan-in cone."""
        if not hasattr(self, "leaf_sets"):
            self.leaf_sets = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.leaf_sets:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.leaf_sets[current] = frozenset([current]) if current not in ("1'b0", "1'b1") else frozenset()
                stack.pop()
                continue
            name, pin = driver
            if self.sequential(name):
                self.leaf_sets[current] = frozenset([register_name(name) + "/" + pin])
                stack.pop()
                continue
            inputs = [self.instances[name][1][input_pin] for input_pin in sorted(self.inputs[name])]
            missing = [input_net for input_net in inputs if input_net not in self.leaf_sets]
            if missing:
                stack.extend(missing)
                continue
            self.leaf_sets[current] = frozenset().union(*(self.leaf_sets[input_net] for input_net in inputs))
            stack.pop()
        return self.leaf_sets[net]

    def endpoints(self):
        """{(instance or 'port', pin or port name): net} of every input of a
        register, memory or block, and every output port."""
        points = {}
        for name, (cell, pins) in self.instances.items():
            if not self.sequential(name):
                continue
            for pin, net in pins.items():
                if self.is_input(name, pin):
                    points[(register_name(name), pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                points[("port", port)] = port
        return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="synthesized netlist of the release")
    parser.add_argument("--revision", required=True, help="synthesized netlist of the revision")
    parser.add_argument("--routed", required=True, help="netlist of the routed release database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed", action="append", default=[],
                        help="register to rebuild whatever its signature, where the equivalence proof found a difference")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cells and nets")
    parser.add_argument("--tcl", required=True, help="patch for the layout")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    directions, functions = liberty_views(args.liberty)
    release = Netlist(args.release, directions, functions)
    revision = Netlist(args.revision, directions, functions)
    routed_nets = set()
    routed_text = Path(args.routed).read_text()
    for match in re.finditer(r"\.\w+\s*\(\s*(\\\S+|[\w$\[\]]+)\s*\)", routed_text):
        routed_nets.add(clean(match.group(1)))
    routed_instances = {clean(name) for name in re.findall(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[\w$.\[\]]+)\s*\(", routed_text, re.M)}

    # Release nets by signature, those that the routed database still has
    reusable = {}
    for net in list(release.driver) + [port for port, direction in release.ports.items() if direction == "input"]:
        signature = release.signature(net)
        if net in routed_nets and signature not in reusable:
            reusable[signature] = net

    # Changed, new and removed endpoints
    release_bases = {register_name(name) for name in release.instances if release.sequential(name)}
    new_bases = {register_name(name) for name in revision.instances if revision.sequential(name)} - release_bases
    for forced in args.changed:
        if forced not in release_bases:
            raise SystemExit(f"eco_cones: --changed {forced} is no release register")
    old_points = release.endpoints()
    new_points = revision.endpoints()
    changed = []
    for point, net in sorted(new_points.items()):
        if point[0] in args.changed:
            changed.append(point)
        elif point not in old_points:
            changed.append(point)
        elif revision.signature(net) != release.signature(old_points[point]):
            changed.append(point)
        elif any(leaf.split("/")[0] in new_bases for leaf in revision.leaves(net)):
            changed.append(point)
    release_registers = {register_name(name): name for name in release.instances if release.sequential(name)}
    revision_registers = {register_name(name): name for name in revision.instances if revision.sequential(name)}
    new_registers = sorted(revision_registers[base] for base in set(revision_registers) - set(release_registers))
    removed_registers = sorted(release_registers[base] for base in set(release_registers) - set(revision_registers))
    for name in new_registers:
        if not revision.instances[name][0].startswith("DFF"):
            raise SystemExit(f"eco_cones: new instance {name} is a {revision.instances[name][0]}, not a flip-flop")
    for name, pin in changed:
        if name == "port":
            raise SystemExit(f"eco_cones: output port {pin} changed, which this script does not patch")
        if name in release_registers and release_registers[name] not in routed_instances:
            raise SystemExit(f"eco_cones: changed register {release_registers[name]} is not in the routed database")

    def database_name(base):
        """Instance of a register in the patched database: the release's, else the new one."""
        return release_registers.get(base) or revision_registers[base]

    # New cones, built from the endpoints back
    cells = {}
    connections = []
    targets = {}

    def target(net):
        """Where a net of the revision comes from in the patched database."""
        if net in targets:
            return targets[net]
        signature = revision.signature(net)
        driver = revision.driver.get(net)
        if driver and revision.sequential(driver[0]):
            name = database_name(register_name(driver[0]))
            if name not in routed_instances and name not in new_registers:
                raise SystemExit(f"eco_cones: leaf {name} is not in the routed database")
            result = ("pin", name, driver[1])
        elif revision.ports.get(net) == "input":
            result = ("port", net)
        elif signature in reusable and release.leaves(reusable[signature]) == revision.leaves(net):
            result = ("net", reusable[signature])
        elif driver is None:
            raise SystemExit(f"eco_cones: net {net} of the revision has no driver")
        else:
            name, pin = revision.driver[net]
            cell, pins = revision.instances[name]
            new_name = args.prefix + re.sub(r"\W", "_", name)
            new_net = args.prefix + "net_" + re.sub(r"\W", "_", net)
            result = ("new", new_net)
            targets[net] = result
            cells[new_name] = cell
            connections.append((new_name, pin, result))
            for input_pin, input_net in sorted(pins.items()):
                if not revision.is_input(name, input_pin):
                    continue
                if input_net in ("1'b0", "1'b1"):
                    raise SystemExit(f"eco_cones: constant on {name}/{input_pin}")
                connections.append((new_name, input_pin, target(input_net)))
        targets[net] = result
        return result

    endpoint_targets = []
    for name, pin in changed:
        endpoint_targets.append((database_name(name), pin, target(new_points[(name, pin)])))

    # Like registers for the clock and scan of each new flop: the release
    # register of the same clock with the longest shared name
    clock_like = {}
    for name in new_registers:
        clock_signature = revision.signature(revision.instances[name][1]["CLK"])
        best = None
        for other, (cell, pins) in release.instances.items():
            if not cell.startswith("DFF") or "CLK" not in pins or release.signature(pins["CLK"]) != clock_signature:
                continue
            if other not in routed_instances:
                continue
            shared = len(Path(name).name) and len(commonprefix(name, other))
            if best is None or shared > best[0]:
                best = (shared, other)
        if best is None:
            raise SystemExit(f"eco_cones: no release register shares the clock of {name}")
        clock_like[name] = best[1]

    # Cells of the routed release netlist that the patch leaves unread: the
    # changed endpoints give up their nets, the patch reads some of them
    # again, and every combinational cell whose outputs nobody reads goes
    routed_ports, routed_cells, routed_aliases = read_netlist(args.routed, aliases=True)
    readers = defaultdict(int)
    routed_driver = {}
    for name, (cell, pins) in routed_cells.items():
        pin_directions = directions.get(cell, {})
        for pin, net in pins.items():
            direction = pin_directions.get(base_pin(pin)) or pin_directions.get(pin)
            if direction == "output":
                routed_driver[net] = name
            elif direction is not None:
                readers[net] += 1
    for net in routed_aliases.values():
        readers[net] += 1
    for port, direction in routed_ports.items():
        if direction == "output":
            readers[port] += 1
    released = []
    for name, pin, source in endpoint_targets:
        if name in routed_cells and pin in routed_cells[name][1]:
            readers[routed_cells[name][1][pin]] -= 1
            released.append(routed_cells[name][1][pin])
    for name, pin, source in connections + endpoint_targets:
        if source[0] == "net":
            readers[source[1]] += 1
    removable = []
    work = list(released)
    while work:
        net = work.pop()
        name = routed_driver.get(net)
        if name is None or name in removable or SEQUENTIAL.match(routed_cells[name][0]):
            continue
        cell, pins = routed_cells[name]
        pin_directions = directions.get(cell, {})
        outputs = [pin_net for pin, pin_net in pins.items() if pin_directions.get(pin) == "output"]
        if any(readers[pin_net] > 0 for pin_net in outputs):
            continue
        removable.append(name)
        for pin, pin_net in pins.items():
            if pin_directions.get(pin) == "input":
                readers[pin_net] -= 1
                work.append(pin_net)

    def tcl(item):
        return "{" + " ".join("{" + str(part) + "}" for part in item) + "}"

    with open(args.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the synthesized netlists of the release and the revision\n")
        handle.write("set eco_new_cells {\n" + "".join(f"  {{{{{name}}} {cell}}}\n" for name, cell in sorted(cells.items())) + "}\n")
        handle.write("set eco_new_registers {\n" + "".join(
            f"  {{{{{name}}} {revision.instances[name][0]} {{{clock_like[name]}}}}}\n" for name in new_registers) + "}\n")
        handle.write("set eco_removed_registers {\n" + "".join(f"  {{{name}}}\n" for name in removed_registers) + "}\n")
        handle.write("set eco_connections {\n" + "".join(
            f"  {{{{{name}}} {pin} {tcl(source)}}}\n" for name, pin, source in connections) + "}\n")
        handle.write("set eco_endpoints {\n" + "".join(
            f"  {{{{{name}}} {pin} {tcl(source)}}}\n" for name, pin, source in endpoint_targets) + "}\n")

    with open(args.summary, "w") as handle:
        handle.write(f"release netlist: {args.release}, {len(release.instances)} instances\n")
        handle.write(f"revision netlist: {args.revision}, {len(revision.instances)} instances\n")
        handle.write(f"changed endpoints: {len(changed)}\n")
        for name, pin in changed:
            handle.write(f"  {name}/{pin}\n")
        handle.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            handle.write(f"  {name} ({revision.instances[name][0]}, clock and scan as {clock_like[name]})\n")
        handle.write(f"removed registers: {len(removed_registers)}\n")
        for name in removed_registers:
            handle.write(f"  {name}\n")
        handle.write(f"new cone cells: {len(cells)}\n")
        by_cell = defaultdict(int)
        for cell in cells.values():
            by_cell[cell] += 1
        for cell, count in sorted(by_cell.items()):
            handle.write(f"  {cell} {count}\n")
        reused = sum(1 for _, _, source in connections + endpoint_targets if source[0] == "net")
        handle.write(f"connections to reused release nets: {reused}\n")
        handle.write(f"cells the patch adds: {len(cells) + len(new_registers)} "
                     f"({len(cells)} of the cones, {len(new_registers)} registers)\n")
        handle.write(f"cells of the routed release netlist left unread: {len(removable)}\n")
        for name in sorted(removable):
            handle.write(f"  {name} {routed_cells[name][0]}\n")
    print(Path(args.summary).read_text(), end="")


def commonprefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
