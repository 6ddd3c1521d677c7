#!/usr/bin/env python3
"""Runs the proof and the sweep behind the slice's equivalent mutants, one PASS or FAIL line a run."""

import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent

FORMAL_RTL = ["rtl/dbe_pkg.sv", "rtl/dbe_sram.sv", "rtl/dbe_reorder.sv", "rtl/dbe_split_twiddle_rom.sv"]
FORMAL_OWN = ["miter.sv", "memory_stubs.sv", "split98.sby"]
FORMAL_SECONDS = 600

# Realignment offsets of one sweep, in quarters run side by side, each with
# 100 double realignments of its own seed
QUARTERS = [(1, 256), (257, 512), (513, 768), (769, 1023)]
DOUBLES = 100
SWEEP_SECONDS = 600
MEMORY_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv", "tb/models/fakeram7_128x64.sv"]
SWEEP_LINE = re.compile(
    r"SWEEP offsets (\d+)\.\.(\d+) seed (\d+), (\d+) double realignments, (\d+) cycles, (\d+) chan_first, "
    r"(\d+) chan_valid, (\d+) chan_ovf, (\d+) differing cycles, (\d+) unknown; internal: stage 5 schedule apart "
    r"(\d+) cycles, out_last apart (\d+) cycles")


class Slots:
    """At most `total` threads busy; a job takes `weight` of them."""

    def __init__(self, total):
        self.free = total
        self.total = total
        self.condition = threading.Condition()

    def take(self, weight):
        weight = min(weight, self.total)
        with self.condition:
            self.condition.wait_for(lambda: self.free >= weight)
            self.free -= weight
        return weight

    def give(self, weight):
        with self.condition:
            self.free += weight
            self.condition.notify_all()


def run(command, cwd, log, seconds, slots, weight):
    """Run a command in its own process group; returns (exit code or None on time-out, seconds)."""
    taken = slots.take(weight)
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            try:
                process = subprocess.Popen(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                           start_new_session=True)
            except OSError as error:
                output.write(f"cannot start {command[0]}: {error}\n")
                return -1, 0.0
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
        slots.give(taken)
    return code, time.monotonic() - start


# Proof of mutant 98 and its controls

def prepare_formal(root, folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in FORMAL_RTL:
        shutil.copy(root / name, folder)
    for name in FORMAL_OWN:
        shutil.copy(HERE / name, folder)
    result = subprocess.run([sys.executable, str(HERE / "make_mutants.py"), "split", "--root", str(root),
                             "--out", str(folder)], capture_output=True, text=True)
    return result.returncode == 0, result.stderr.strip()


# Each task runs in a folder of its own, since tasks of one job share a
# status database that two starting at once can break
def formal_task(sources, task, expected, slots):
    folder = sources.parent / task
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(sources, folder)
    weight = 2 if task == "proof" else 1
    code, seconds = run(["sby", "-f", "split98.sby", task], folder, folder / f"{task}.log", FORMAL_SECONDS, slots,
                        weight)
    log = (folder / f"{task}.log").read_text(errors="replace")
    status_file = folder / f"split98_{task}" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() and status_file.read_text().strip() else None

    if code is None:
        return False, f"timed out after {FORMAL_SECONDS} s", seconds
    if status is None:
        return False, f"no status from the prover (exit {code}), see {task}.log", seconds

    step = re.search(r"failed assertion .* step (\d+)", log)
    if expected == "PASS":
        if status == "PASS" and code == 0 and "successful proof by k-induction" in log:
            return True, "k-induction passed at depth 16, chan_ovf equal in every cycle", seconds
        return False, f"prover says {status} (exit {code}), expected a proof", seconds

    if status == "FAIL" and code == 2 and step:
        return True, f"counterexample at step {step.group(1)}, as it must", seconds
    if status == "PASS":
        return False, "passed, but a control must fail with a counterexample", seconds
    return False, f"prover says {status} (exit {code}), a control needs a counterexample", seconds


# Sweep of mutants 27 and 98

def prepare_sweep(root, folder, mutant, design):
    rtl = folder / mutant
    if rtl.exists():
        shutil.rmtree(rtl)
    result = subprocess.run([sys.executable, str(HERE / "make_mutants.py"), "slice", "--root", str(root),
                             "--design", design, "--mutant", mutant, "--out", str(rtl)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return None, result.stderr.strip()

    sources = [root / name for name in json.loads((root / design).read_text())["files"]]
    files = ([root / "tb/models/dbe_mem_fault_pkg.sv"] + sources + sorted(rtl.glob("*.sv"))
             + [HERE / "clock_gate_model.sv"] + [root / name for name in MEMORY_MODELS] + [HERE / "sweep_tb.sv"])
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        return None, "missing " + ", ".join(missing)
    listing = folder / f"{mutant}.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    return listing, ""


def sweep_quarter(root, folder, mutant, listing, template, quarter, slots):
    first, last = QUARTERS[quarter]
    seed = quarter + 1
    command = shlex.split(template.format(files=listing, top="sweep_tb", seed=seed))
    command += [f"+first={first}", f"+last={last}", f"+doubles={DOUBLES}", f"+seed={seed}"]
    log = folder / f"{mutant}.{quarter + 1}.log"
    code, seconds = run(command, root, log, SWEEP_SECONDS, slots, 1)
    if code is None:
        return None, f"quarter {quarter + 1} timed out after {SWEEP_SECONDS} s"
    found = SWEEP_LINE.findall(log.read_text(errors="replace"))
    if code != 0 or len(found) != 1:
        return None, f"quarter {quarter + 1} gave exit {code} and {len(found)} result lines, see {log.name}"
    return [int(value) for value in found[0]], ""


def judge_sweep(mutant, quarters, errors):
    if errors:
        return False, "; ".join(error for _, error in sorted(errors))
    cycles = sum(counts[4] for counts in quarters)
    firsts = sum(counts[5] for counts in quarters)
    overflows = sum(counts[7] for counts in quarters)
    differing = sum(counts[8] for counts in quarters)
    unknown = sum(counts[9] for counts in quarters)
    apart = sum(counts[10] if mutant.startswith("m27") else counts[11] for counts in quarters)
    where = "stage 5 schedule" if mutant.startswith("m27") else "out_last"
    figures = (f"{differing:,} differing cycles in {cycles:,}, {firsts:,} spectra, {overflows} chan_ovf, "
               f"{where} apart in {apart:,} cycles, offsets {QUARTERS[0][0]}..{QUARTERS[-1][1]} and "
               f"{DOUBLES * len(QUARTERS)} double realignments")
    if unknown:
        return False, figures + f"; outputs unknown in {unknown:,} cycles, where a difference could hide"
    if mutant.endswith("stuck0"):
        return differing > 0, figures + ("" if differing > 0 else "; the control must differ")
    if differing == 0 and apart == 0:
        return False, figures + "; the mutant never changed its own signal"
    if differing == 0 and firsts == 0:
        return False, figures + "; no spectrum left the slice"
    return differing == 0, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", default="", help="command with {files}, {top} and {seed}")
    parser.add_argument("--design", default="designs/dbe_slice.json")
    args = parser.parse_args()

    root = args.root.resolve()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    slots = Slots(max(1, args.threads))
    results = {}
    workers = []
    start = time.monotonic()

    def spawn(target, *arguments):
        worker = threading.Thread(target=target, args=arguments)
        worker.start()
        workers.append(worker)

    # Proof and controls
    formal = out / "formal98" / "sources"
    ready, message = prepare_formal(root, formal)
    tasks = [("proof 98", "proof", "PASS"), ("control 98 direct", "control_direct", "FAIL"),
             ("control 98 timing", "control_timing", "FAIL")]

    def formal_job(name, task, expected):
        results[name] = formal_task(formal, task, expected, slots)

    for name, task, expected in tasks:
        if ready:
            spawn(formal_job, name, task, expected)
        else:
            results[name] = (False, f"mutated copy not made: {message}", 0.0)

    # Sweeps
    sweep = out / "sweep"
    sweep.mkdir(parents=True, exist_ok=True)
    sweeps = [("sweep 27", "m27"), ("sweep 98", "m98"), ("control 27 stuck at 0", "m27-stuck0")]

    def sweep_job(name, mutant):
        started = time.monotonic()
        if "{files}" not in args.simulator:
            results[name] = (False, "no simulator command with {files}", 0.0)
            return
        listing, message = prepare_sweep(root, sweep, mutant, args.design)
        if listing is None:
            results[name] = (False, f"mutated copy not made: {message}", 0.0)
            return
        quarters = [None] * len(QUARTERS)
        errors = []

        def quarter_job(index):
            counts, error = sweep_quarter(root, sweep, mutant, listing, args.simulator, index, slots)
            quarters[index] = counts
            if error:
                errors.append((index, error))

        runners = [threading.Thread(target=quarter_job, args=(index,)) for index in range(len(QUARTERS))]
        for runner in runners:
            runner.start()
        for runner in runners:
            runner.join()
        passed, detail = judge_sweep(mutant, quarters, errors)
        results[name] = (passed, detail, time.monotonic() - started)

    for name, mutant in sweeps:
        spawn(sweep_job, name, mutant)

    for worker in workers:
        worker.join()

    # Verdicts
    names = [name for name, _, _ in tasks] + [name for name, _ in sweeps]
    failed = 0
    for name in names:
        passed, detail, seconds = results.get(name, (False, "did not run", 0.0))
        failed += not passed
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail} ({seconds:.0f} s)")
    print(f"equivalent-mutants: {len(names) - failed} passed, {failed} failed, "
          f"{time.monotonic() - start:.0f} s on {slots.total} threads, logs in {out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
