"""Shared steps of the netlist simulations: sources, run-time netlist copies, the simulator call and provenance."""

import hashlib
import os
import re
import shlex
import subprocess
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
SRAM_MODELS = ["dbe_mem_fault_pkg.sv", "fakeram_256x64.sv", "fakeram_256x128.sv", "fakeram7_256x32.sv", "fakeram7_128x64.sv"]

# The kit's behavioural models exist for RVT only. LVT and SLVT cells have the
# same function, so the run-time copy of a netlist names the RVT model.
FLAVOUR = re.compile(r"^(\s*\w+_ASAP7_75t_)(?:SL|L)(\s)", re.MULTILINE)


class SimulationError(Exception):
    pass


def cell_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise SimulationError("FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    models = sorted(folder.glob("asap7sc7p5t_*.v"))
    if len(models) < 5 or not (folder / "empty.v").is_file():
        raise SimulationError(f"cell models missing in {folder}")
    return [str(path) for path in models] + [str(folder / "empty.v")]


def sram_models():
    paths = [REPO / "tb" / "models" / name for name in SRAM_MODELS]
    for path in paths:
        if not path.is_file():
            raise SimulationError(f"memory model missing: {path}")
    return [str(path) for path in paths]


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise SimulationError(f"netlist missing: {path}")
    return path.read_text()


def write_run_copy(text, path):
    """Write a netlist for the simulator, every cell on its RVT model."""
    text, _ = FLAVOUR.subn(r"\1R\2", text)
    Path(path).write_text(text)
    return str(path)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], cwd=REPO, capture_output=True)
    if result.returncode:
        return None
    return result.stdout


def provenance(netlist):
    """Commit and build stamps behind a netlist of BUILD/LEVEL/.

    The flow writes a stamp of hashed inputs beside every stage. We follow the
    stamps back to synthesis within the netlist's own build folder and hold
    each project file to the commit that is checked out, so the report can
    say which sources the netlist came from.
    """
    netlist = Path(netlist)
    build_root = netlist.parent.parent
    head = (git("rev-parse", "--short", "HEAD") or b"unknown").decode().strip()
    stamp = netlist.parent / ("finish.inputs" if netlist.stem == "final" else f"{netlist.stem}.inputs")
    if not netlist.is_file():
        raise SimulationError(f"netlist missing: {netlist}")

    # A make run rewrites the stamps before it rebuilds the stages, so a
    # stamp newer than the netlist, or one that its successor no longer
    # matches, means the netlist is not the product of the stamped sources.
    if stamp.is_file() and stamp.stat().st_mtime > netlist.stat().st_mtime:
        raise SimulationError(f"{netlist} is older than its build stamp {stamp.name}: the stage is being rebuilt or its last run failed")
    seen = set()
    sources = {}
    built = {}
    pending = [stamp] if stamp.is_file() else []
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for line in current.read_text().splitlines()[1:]:
            words = line.split(None, 1)
            if len(words) != 2 or len(words[0]) != 64:
                continue
            digest, name = words[0], words[1].strip()
            parts = Path(name).parts
            if name.endswith(".inputs"):
                previous = build_root / parts[-2] / parts[-1]
                if not previous.is_file() or sha256(previous) != digest:
                    raise SimulationError(f"build stamp {parts[-2]}/{parts[-1]} changed since {netlist} was written")
                pending.append(previous)
            elif parts[0] == "build" or Path(name).is_absolute() or "views" in parts:
                built["/".join(parts[-3:])] = digest
            else:
                sources[name] = digest
    commit, differing = matching_commit(sources)
    return {
        "netlist": str(netlist),
        "sha256": sha256(netlist),
        "head": head,
        "commit": commit,
        "stamps": len(seen),
        "differing": differing,
        "unstamped": not seen,
        "built": built,
    }


def matching_commit(sources, depth=100):
    """Newest of the last commits whose files all hash as stamped, and the
    files that differ from HEAD when none does."""
    contents = {}

    def content_hash(blob):
        if blob not in contents:
            data = git("cat-file", "blob", blob)
            contents[blob] = None if data is None else hashlib.sha256(data).hexdigest()
        return contents[blob]

    commits = (git("rev-list", "-n", str(depth), "HEAD") or b"").decode().split()
    differing = []
    for index, commit in enumerate(commits):
        listing = (git("ls-tree", "-r", commit, "--", *sources) or b"").decode()
        blobs = {}
        for line in listing.splitlines():
            meta, name = line.split("\t", 1)
            blobs[name] = meta.split()[2]
        mismatched = sorted(name for name, digest in sources.items()
                            if name not in blobs or content_hash(blobs[name]) != digest)
        if index == 0:
            differing = mismatched
        if not mismatched:
            return commit[:7], []
    return None, differing


def check_block_views(top_origin, slice_netlist):
    """The top must have been laid out against the views that were written
    with the slice netlist beside them, or the pair does not belong together."""
    views = Path(slice_netlist).parent / "views"
    used = {key: digest for key, digest in top_origin["built"].items() if key.startswith("dbe_slice/views/")}
    if not used:
        raise SimulationError(f"the top's build stamps name no slice views: {top_origin['netlist']}")
    stale = [key for key, digest in used.items()
             if not (views / Path(key).name).is_file() or sha256(views / Path(key).name) != digest]
    if stale:
        raise SimulationError(f"the top was laid out against other slice views than those beside {slice_netlist}: "
                              + ", ".join(sorted(stale)))


def describe(origin):
    lines = [f"netlist {origin['netlist']} sha256 {origin['sha256'][:16]}"]
    if origin["unstamped"]:
        lines.append(f"  no build stamp beside it: sources unknown, checkout at {origin['head']}")
    elif origin["commit"] is None:
        lines.append(f"  built from sources of no recent commit, which differ from {origin['head']} in: " + ", ".join(origin["differing"]))
    else:
        lines.append(f"  built from the sources of commit {origin['commit']} ({origin['stamps']} stamps followed, checkout at {origin['head']})")
    return lines


def run_simulator(sources, top, work, seed=1, timeout=3600, plusargs=()):
    """Compile and run a testbench; the command comes from SIM_NETLIST.

    SIM_NETLIST is a command line with the fields {files}, {top} and {seed},
    set by the Makefile from the tool include.
    """
    template = os.environ.get("SIM_NETLIST")
    if not template:
        raise SimulationError("SIM_NETLIST is not set (run through make, which takes it from the tool include)")
    work = Path(work).resolve()
    file_list = work / "sources.f"
    file_list.write_text("".join(f"{Path(source).resolve()}\n" for source in sources))
    command = [word.format(files=file_list, top=top, seed=seed) for word in shlex.split(template)]
    command += list(plusargs)
    log = work / "simulation.log"
    with open(log, "w") as output:
        output.write(" ".join(shlex.quote(word) for word in command) + "\n")
        output.flush()
        try:
            result = subprocess.run(command, cwd=work, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SimulationError(f"simulation passed its {timeout} s limit, see {log}")
        except OSError as error:
            raise SimulationError(f"simulator not started: {error}")
    return result.returncode, log


TOP_PORTS = {
    "core_clk": "1'b0", "core_rst_n": "1'b1",
    "adc0_data": "8'd0", "adc1_data": "8'd0", "adc2_data": "8'd0", "adc3_data": "8'd0",
    "flag_frame_in": "1'b0", "flag_noise_in": "1'b0",
    "sb_a_usb": "", "sb_a_lsb": "", "sb_b_usb": "", "sb_b_lsb": "", "sb_valid": "", "sb_chan": "",
    "flag_frame_out": "", "flag_noise_out": "",
    "ring_clk": "1'b0", "ring_rst_n": "1'b1", "ring_in_valid": "1'b0", "ring_in_data": "8'd0",
    "ring_out_valid": "", "ring_out_data": "",
    "tck": "1'b0", "trst_n": "1'b1", "tms": "1'b1", "tdi": "1'b0", "tdo": "", "tdo_en": "",
    "scan_en": "1'b0", "test_mode": "1'b0", "scan_in": "48'd0", "scan_out": "",
}

SLICE_PORTS = {
    "core_clk": "1'b0", "rst_n": "1'b1", "samp_data": "8'd0", "samp_frame": "1'b0",
    "win_coef": "'0", "fft_shift": "9'h1ff",
    "chan_valid": "", "chan_first": "", "chan_index": "", "chan_data": "", "chan_ovf": "",
    "bist_run": "1'b0", "bist_done": "", "bist_fail": "",
    "scan_en": "1'b0", "test_mode": "1'b0", "scan_in": "12'd0", "scan_out": "",
}


def instance(level, connections):
    """The level's instance dut, every port named, unlisted inputs held."""
    ports = dict(TOP_PORTS if level == "dbe_top" else SLICE_PORTS)
    for port in connections:
        if port not in ports:
            raise SimulationError(f"{level} has no port {port}")
    ports.update(connections)
    lines = [f"  {level} dut ("]
    lines += [f"    .{port}({signal})," for port, signal in ports.items()]
    lines[-1] = lines[-1].rstrip(",")
    lines.append("  );")
    return lines


def package_value(name):
    """A localparam int of the RTL package, such as TAPS, with sums of others resolved."""
    text = (REPO / "rtl" / "dbe_pkg.sv").read_text()
    found = re.search(rf"localparam\s+int\s+{name}\s*=\s*([^;]+);", text)
    if not found:
        raise SimulationError(f"no {name} in the RTL package")
    expression = re.sub(r"[A-Z_][A-Z0-9_]*", lambda word: str(package_value(word.group(0))), found.group(1))
    if not re.fullmatch(r"[\d\s+*()-]+", expression):
        raise SimulationError(f"cannot evaluate {name} = {found.group(1).strip()}")
    return int(eval(expression))
