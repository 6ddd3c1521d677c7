#!/usr/bin/env python3
"""Runs the glitch cases of the alignment bits, one PASS or FAIL line a case."""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

BENCH_PACKAGES = ["tb/models/dbe_mem_fault_pkg.sv", "tb/dbe_top_tb_pkg.sv"]
BENCH_MODULES = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_256x32.sv",
                 "tb/models/fakeram7_128x64.sv", "tb/dbe_top_tb_ring.sv", "tb/dbe_top_tb_tap.sv"]
OWN = ["cell_models.sv", "align_glitch_tb.sv"]
TOP = "align_glitch_tb"
SEED = 1
CASE_SECONDS = 150

BIST_PASSED = 0x1F
SLICE_SATURATION = 0x0FF
CONTROL_FLAGS = 0x004
BIST_SLICE = 1

# Sample position of the glitch in its frame at the ports, by slice. At 20 the
# glitch ends the slice's frame, and at 1,000 the next frame pulse ends the
# one it started, each after 33 samples or fewer, so the slice also drops the
# frame before.
POSITIONS = [300, 20, 700, 1000]

RESULT_LINE = re.compile(r"^RESULT (.*)$", re.MULTILINE)
FIELD = re.compile(r"(\w+)=(\S+)")


def position_of(slice_number):
    return POSITIONS[max(slice_number, 0)]


def cases():
    """(name, kind, slice) in the order they are reported."""
    listed = [("control", "control", -1)]
    for kind in ("frame", "reset"):
        for slice_number in range(4):
            listed.append((f"{kind} glitch, slice {slice_number} at {position_of(slice_number)}", kind, slice_number))
    listed.append((f"BIST, then frame glitch, slice {BIST_SLICE} at {position_of(BIST_SLICE)}", "bist", BIST_SLICE))
    return listed


def file_list(root, rtl, design, folder):
    sources = json.loads((root / design).read_text())["files"]
    rtl_files = [rtl / Path(name).relative_to("rtl") for name in sources]
    package = rtl / "dbe_pkg.sv"
    files = ([package] + [root / name for name in BENCH_PACKAGES] + [path for path in rtl_files if path != package]
             + [root / name for name in BENCH_MODULES] + [HERE / name for name in OWN])
    missing = [str(path) for path in files if not path.exists()]
    listing = folder / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    return listing, missing


def run(command, cwd, log, seconds, slots):
    """Run a command in its own process group; returns (exit code, None on time-out, or the text of an
    error that kept it from starting, and seconds)."""
    slots.acquire()
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            try:
                process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                           start_new_session=True)
            except OSError as error:
                output.write(f"cannot start {command[0]}: {error}\n")
                return f"cannot start {command[0]}: {error.strerror}", time.monotonic() - start
            try:
                code = process.wait(timeout=seconds)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGTERM)
                try:
                    process.wait(timeout=20)
                except subprocess.TimeoutExpired:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
                code = None
    finally:
        slots.release()
    return code, time.monotonic() - start


def read_result(log, code, seconds):
    """Fields of the run's RESULT line, or None, and what went wrong with the run."""
    if code is None:
        return None, f"timed out after {seconds:.0f} s, see {log.name}"
    if isinstance(code, str):
        return None, code
    fault = "" if code == 0 else f"exit {code}, from a failed assertion or a testbench error, see {log.name}"
    lines = RESULT_LINE.findall(log.read_text(errors="replace"))
    if len(lines) != 1:
        return None, fault or f"{len(lines)} result lines, see {log.name}"
    values = {}
    for key, value in FIELD.findall(lines[0]):
        if key == "case":
            values[key] = value
            continue
        base = 2 if key.startswith("seen") else 10 if key in ("slice", "position", "errors") else 16
        try:
            values[key] = int(value, base)
        except ValueError:
            return None, fault or f"unreadable result line '{lines[0]}'"
    return values, fault


def need(values, *keys):
    missing = [key for key in keys if key not in values]
    if missing:
        raise KeyError(", ".join(missing))


def judge_control(values):
    need(values, "bist", "after", "cleared", "later", "errors")
    after, cleared, later = values["after"], values["cleared"], values["later"]
    figures = f"FLAGS {after:03x}, {cleared:03x} after writing f00, {later:03x} two frames later"
    if values["errors"]:
        return False, figures + f"; {values['errors']} testbench errors"
    if values["bist"] != BIST_PASSED:
        return False, figures + f"; MBIST_STATUS {values['bist']:x} before streaming"
    if (after | cleared | later) & 0xF00:
        return False, figures + "; an alignment bit set without a glitch"
    if later != CONTROL_FLAGS:
        return False, figures + f"; stream 2 at full scale must set {CONTROL_FLAGS:03x} alone"
    return True, figures


def glitch_faults(values, slice_number, saturation, seen_key, after_key):
    """Faults of one glitch and the FLAGS read after it."""
    faults = []
    if values[seen_key] != 1 << slice_number:
        faults.append(f"the glitch reached slices {values[seen_key]:04b}")
    extra = values[after_key] & SLICE_SATURATION & ~saturation
    if extra:
        faults.append(f"saturation bits {extra:03x} that the control does not set")
    return faults


def judge_glitch(values, slice_number, saturation):
    need(values, "bist", "seen", "after", "cleared", "later", "errors")
    bit = 0x100 << slice_number
    after, cleared, later = values["after"], values["cleared"], values["later"]
    figures = f"FLAGS {after:03x}, {cleared:03x} after writing {bit:03x}, {later:03x} two frames later"
    faults = glitch_faults(values, slice_number, saturation, "seen", "after")
    if values["errors"]:
        faults.append(f"{values['errors']} testbench errors")
    if values["bist"] != BIST_PASSED:
        faults.append(f"MBIST_STATUS {values['bist']:x} before streaming")
    if after & 0xF00 != bit:
        faults.append(f"alignment bits {after & 0xF00:03x}, expected {bit:03x}")
    if cleared & 0xF00:
        faults.append("the write of 1 left an alignment bit set")
    if after & SLICE_SATURATION & ~cleared:
        faults.append("the write of 1 cleared a saturation bit")
    if later & 0xF00:
        faults.append("an alignment bit set again after the clear")
    if later & SLICE_SATURATION & ~saturation:
        faults.append(f"saturation bits {later & SLICE_SATURATION & ~saturation:03x} that the control does not set")
    return not faults, figures + "".join(f"; {fault}" for fault in faults)


def judge_bist(values, saturation):
    need(values, "bist", "bist_second", "seen_bist", "after_bist", "seen", "after", "cleared", "later", "errors")
    bit = 0x100 << BIST_SLICE
    figures = (f"FLAGS {values['after_bist']:03x} after BIST and a glitch, {values['after']:03x} after a core "
               f"reset and a glitch, {values['cleared']:03x} after writing {bit:03x}, {values['later']:03x} later")
    faults = glitch_faults(values, BIST_SLICE, saturation, "seen_bist", "after_bist")
    faults += glitch_faults(values, BIST_SLICE, saturation, "seen", "after")
    if values["errors"]:
        faults.append(f"{values['errors']} testbench errors")
    if values["bist"] != BIST_PASSED or values["bist_second"] != BIST_PASSED:
        faults.append(f"MBIST_STATUS {values['bist']:x} and {values['bist_second']:x}")
    if values["after_bist"] & 0xF00:
        faults.append("an alignment bit set after BIST, before a core reset")
    if values["after"] & 0xF00 != bit:
        faults.append(f"alignment bits {values['after'] & 0xF00:03x} after the core reset, expected {bit:03x}")
    if (values["cleared"] | values["later"]) & 0xF00:
        faults.append("an alignment bit left set after the write of 1")
    return not faults, figures + "".join(f"; {fault}" for fault in faults)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--rtl", type=Path, default=Path("rtl"), help="RTL folder, a copy for a bad design")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--case-threads", type=int, default=1, help="threads that one simulation keeps busy")
    parser.add_argument("--simulator", default="", help="command with {files}, {top} and {seed}")
    parser.add_argument("--seconds", type=float, default=CASE_SECONDS, help="time limit of one case")
    args = parser.parse_args()

    root = args.root.resolve()
    rtl = args.rtl if args.rtl.is_absolute() else root / args.rtl
    folder = args.out.resolve()
    folder.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    listed = cases()

    # Every case runs, as many side by side as the threads allow
    outcomes = {}
    listing, missing = file_list(root, rtl, args.design, folder)
    if not args.simulator:
        for name, _, _ in listed:
            outcomes[name] = (None, "no simulator command given", 0.0)
    elif missing:
        for name, _, _ in listed:
            outcomes[name] = (None, f"{len(missing)} source files missing, the first {missing[0]}", 0.0)
    else:
        slots = threading.Semaphore(max(1, args.threads // max(1, args.case_threads)))

        def one(index, name, kind, slice_number):
            outcomes[name] = (None, "the runner failed", 0.0)
            command = shlex.split(args.simulator.format(files=listing, top=TOP, seed=SEED))
            command += [f"+case={kind}", f"+slice={slice_number}", f"+position={position_of(slice_number)}"]
            log = folder / f"case{index:02d}.log"
            (folder / f"case{index:02d}.cmd").write_text(f"cd {root} && {shlex.join(command)}\n")
            code, seconds = run(command, root, log, args.seconds, slots)
            values, fault = read_result(log, code, args.seconds)
            outcomes[name] = (values, fault, seconds)

        workers = [threading.Thread(target=one, args=(index, *case)) for index, case in enumerate(listed)]
        for worker in workers:
            worker.start()
        for worker in workers:
            worker.join()

    # Verdicts; the glitch cases compare their saturation bits with the control's
    control, control_fault, _ = outcomes["control"]
    saturation = control["later"] & SLICE_SATURATION if control and "later" in control else None
    passed = 0
    for name, kind, slice_number in listed:
        values, fault, seconds = outcomes[name]
        if values is None:
            verdict, text = False, fault
        elif (values.get("case"), values.get("slice"), values.get("position")) != (kind, slice_number,
                                                                                      position_of(slice_number)):
            verdict, text = False, (f"the run reports case {values.get('case')}, slice {values.get('slice')} "
                                    f"at {values.get('position')}")
        elif kind != "control" and saturation is None:
            verdict, text = False, "no control run to compare the saturation bits with"
        else:
            try:
                if kind == "control":
                    verdict, text = judge_control(values)
                elif kind == "bist":
                    verdict, text = judge_bist(values, saturation)
                else:
                    verdict, text = judge_glitch(values, slice_number, saturation)
            except KeyError as error:
                verdict, text = False, f"result line without {error}"
            if kind != "control" and control_fault:
                fault = "; ".join(filter(None, [fault, "the control run failed"]))
            if fault:
                verdict, text = False, f"{text}; {fault}"
        passed += verdict
        print(f"{'PASS' if verdict else 'FAIL'} {name}: {text} ({seconds:.1f} s)", flush=True)

    total = len(listed)
    status = "PASS" if passed == total else "FAIL"
    print(f"ALIGN GLITCH {status}: {passed} of {total} cases passed, RTL {args.rtl}, "
          f"{time.monotonic() - started:.0f} s, logs in {args.out}")
    return 0 if passed == total else 1


if __name__ == "__main__":
    sys.exit(main())
