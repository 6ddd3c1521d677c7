#!/usr/bin/env python3
"""Runs the proof, the sweeps and the checks behind the equivalent mutants, one PASS or FAIL line a run."""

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
# 100 double realignments of its own seed. A sweep under the top's rule runs
# 100 scenarios of its own in each quarter instead.
QUARTERS = [(1, 256), (257, 512), (513, 768), (769, 1023)]
DOUBLES = 100
TOP_SCENARIOS = 100
SWEEP_SECONDS = 600
MEMORY_MODELS = ["tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv", "tb/models/fakeram7_128x64.sv"]
SWEEP_LINE = re.compile(
    r"SWEEP offsets (?P<first>\d+)\.\.(?P<last>\d+) seed (?P<seed>\d+), (?P<doubles>\d+) double realignments, "
    r"(?P<top>\d+) top scenarios, (?P<cycles>\d+) cycles, (?P<firsts>\d+) chan_first, (?P<valids>\d+) chan_valid, "
    r"(?P<overflows>\d+) chan_ovf, (?P<differing>\d+) differing cycles, (?P<unknown>\d+) unknown; "
    r"top rule: (?P<valid_spectra>\d+) valid spectra, (?P<valid_differing>\d+) differing cycles in them, "
    r"(?P<misplaced>\d+) misplaced; internal: stage 5 schedule apart (?P<schedule5>\d+) cycles, "
    r"stage 6 schedule apart (?P<schedule6>\d+) cycles, stage 3 position apart (?P<position3>\d+) cycles "
    r"\((?P<position3_high>\d+) with phase high\), out_last apart (?P<out_last>\d+) cycles")

# Sweeps: line, mutant, kind. An equivalent mutant must differ nowhere, a
# control somewhere. Under the top's rule a mutant must differ only outside
# the spectra that the top takes as valid, and its control inside them.
SWEEPS = [
    ("sweep 27", "m27", "equivalent"),
    ("sweep 98", "m98", "equivalent"),
    ("control 27 stuck at 0", "m27-stuck0", "control"),
    ("sweep top 0", "top0", "equivalent"),
    ("control top 0 stage 1", "top0-stage1", "control"),
    ("sweep top 100", "top100", "top rule"),
    ("control top 100 never", "top100-never", "top rule control"),
]

# Frame control check of top mutant 25, with the original's run as long as
# the mutant's and one cycle shorter
FRAME_RTL = ["rtl/dbe_pkg.sv", "rtl/dbe_frame_ctrl.sv", "rtl/dbe_spectrum_ctrl.sv"]
FRAME_SECONDS = 600
FRAME_LINE = re.compile(
    r"FRAME25 positions (?P<first>\d+)\.\.(?P<last>\d+), (?P<mode>same run|original one cycle shorter), "
    r"(?P<cycles>\d+) cycles, (?P<unknown>\d+) unknown; invalidate apart in (?P<invalidate>\d+) runs, outputs apart "
    r"in (?P<apart>\d+), the last at position (?P<position>-?\d+) with (?P<original>\d+) valid spectra against "
    r"(?P<mutant>\d+)")
FRAME_CHECKS = [("check top 25 same run", 0), ("check top 25 shorter", 1)]

# The mutated signal of each, which must differ from the original somewhere.
# The control of top mutant 0 changes another counter, so none is shown.
INTERNAL = {
    "m27": ("schedule5", "stage 5 schedule"),
    "m27-stuck0": ("schedule5", "stage 5 schedule"),
    "m98": ("out_last", "out_last"),
    "top0": ("position3", "stage 3 position"),
    "top0-stage1": None,
    "top100": ("schedule6", "stage 6 schedule"),
    "top100-never": ("schedule6", "stage 6 schedule"),
}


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


# Sweeps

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


def sweep_quarter(root, folder, mutant, top_rule, listing, template, quarter, slots):
    first, last = QUARTERS[quarter]
    seed = quarter + 1
    command = shlex.split(template.format(files=listing, top="sweep_tb", seed=seed))
    if top_rule:
        command += ["+first=1", "+last=0", "+doubles=0", f"+top={TOP_SCENARIOS}", f"+seed={seed}"]
    else:
        command += [f"+first={first}", f"+last={last}", f"+doubles={DOUBLES}", f"+seed={seed}"]
    log = folder / f"{mutant}.{quarter + 1}.log"
    code, seconds = run(command, root, log, SWEEP_SECONDS, slots, 1)
    if code is None:
        return None, f"quarter {quarter + 1} timed out after {SWEEP_SECONDS} s"
    found = list(SWEEP_LINE.finditer(log.read_text(errors="replace")))
    if code != 0 or len(found) != 1:
        return None, f"quarter {quarter + 1} gave exit {code} and {len(found)} result lines, see {log.name}"
    return {name: int(value) for name, value in found[0].groupdict().items()}, ""


def judge_sweep(mutant, kind, quarters, errors):
    if errors:
        return False, "; ".join(error for _, error in sorted(errors))
    total = {name: sum(counts[name] for counts in quarters) for name in quarters[0]}
    key, where = INTERNAL[mutant] or (None, None)
    apart = total[key] if key else None
    internal = f", {where} apart in {apart:,} cycles" if key else ""
    if kind.startswith("top rule"):
        outside = total["differing"] - total["valid_differing"]
        figures = (f"{total['valid_differing']:,} differing cycles in {total['valid_spectra']:,} spectra valid at the "
                   f"top, {outside:,} outside them, in {total['cycles']:,} cycles{internal}, {total['top']} scenarios")
    else:
        figures = (f"{total['differing']:,} differing cycles in {total['cycles']:,}, {total['firsts']:,} spectra, "
                   f"{total['overflows']} chan_ovf{internal}")
        if mutant == "top0":
            figures += f" ({total['position3_high']:,} with phase high)"
        figures += (f", offsets {QUARTERS[0][0]}..{QUARTERS[-1][1]} and {DOUBLES * len(QUARTERS)} double "
                    f"realignments")
    if total["unknown"]:
        return False, figures + f"; outputs unknown in {total['unknown']:,} cycles, where a difference could hide"
    if total["misplaced"]:
        return False, figures + f"; {total['misplaced']} valid spectra without chan_first where the rule puts them"

    if kind == "control":
        return total["differing"] > 0, figures + ("" if total["differing"] > 0 else "; the control must differ")
    if kind == "top rule control":
        passed = total["valid_differing"] > 0
        return passed, figures + ("" if passed else "; the control must differ in valid spectra")
    if key and apart == 0:
        return False, figures + "; the mutant never changed its own signal"
    if total["firsts"] == 0:
        return False, figures + "; no spectrum left the slice"
    if kind == "top rule":
        if total["valid_spectra"] == 0:
            return False, figures + "; no spectrum was valid at the top"
        if total["differing"] == 0:
            return False, figures + "; the mutant changed no output, so the rule was never put to the test"
        return total["valid_differing"] == 0, figures
    return total["differing"] == 0, figures


# Frame control check of top mutant 25

def frame_check(root, folder, template, shorter, slots):
    folder.mkdir(parents=True, exist_ok=True)
    result = subprocess.run([sys.executable, str(HERE / "make_mutants.py"), "frame", "--root", str(root),
                             "--out", str(folder)], capture_output=True, text=True)
    if result.returncode != 0:
        return False, f"mutated copy not made: {result.stderr.strip()}"
    files = [root / name for name in FRAME_RTL] + [folder / "mutant_dbe_frame_ctrl.sv", HERE / "frame25_tb.sv"]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        return False, "missing " + ", ".join(missing)
    listing = folder / "frame25.f"
    listing.write_text("".join(f"{path}\n" for path in files))

    command = shlex.split(template.format(files=listing, top="frame25_tb", seed=1)) + [f"+shorter={shorter}"]
    log = folder / "frame25.log"
    code, _ = run(command, root, log, FRAME_SECONDS, slots, 1)
    if code is None:
        return False, f"timed out after {FRAME_SECONDS} s"
    found = list(FRAME_LINE.finditer(log.read_text(errors="replace")))
    if code != 0 or len(found) != 1:
        return False, f"exit {code} and {len(found)} result lines, see {log.name}"
    counts = found[0].groupdict()
    first, last, position = int(counts["first"]), int(counts["last"]), int(counts["position"])
    positions = last - first + 1
    apart, invalidate, unknown = int(counts["apart"]), int(counts["invalidate"]), int(counts["unknown"])
    original, mutant = int(counts["original"]), int(counts["mutant"])
    if unknown:
        return False, f"outputs unknown in {unknown:,} cycles"

    if shorter:
        figures = f"outputs apart at {apart} of {positions:,} positions of the run's last cycle"
        return apart == 0, figures + ("" if apart == 0 else "; the mutant must equal the original's shorter run")
    figures = (f"outputs apart at {apart} of {positions:,} positions of the run's last cycle, at position {position} "
               f"with {mutant} valid spectra against the original's {original}, invalidate apart in "
               f"{invalidate:,} runs")
    passed = (apart == 1 and position == positions - 2 and mutant == original + 1 and invalidate == positions)
    return passed, figures + ("" if passed else "; expected one more valid spectrum at position "
                              f"{positions - 2} alone, and invalidate apart in every run")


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
    def sweep_job(name, mutant, kind):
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
            counts, error = sweep_quarter(root, sweep, mutant, kind.startswith("top rule"), listing, args.simulator,
                                          index, slots)
            quarters[index] = counts
            if error:
                errors.append((index, error))

        runners = [threading.Thread(target=quarter_job, args=(index,)) for index in range(len(QUARTERS))]
        for runner in runners:
            runner.start()
        for runner in runners:
            runner.join()
        passed, detail = judge_sweep(mutant, kind, quarters, errors)
        results[name] = (passed, detail, time.monotonic() - started)

    for name, mutant, kind in SWEEPS:
        spawn(sweep_job, name, mutant, kind)

    # Frame control
    def frame_job(name, shorter):
        started = time.monotonic()
        if "{files}" not in args.simulator:
            results[name] = (False, "no simulator command with {files}", 0.0)
            return
        folder = out / "frame25" / ("shorter" if shorter else "same")
        passed, detail = frame_check(root, folder, args.simulator, shorter, slots)
        results[name] = (passed, detail, time.monotonic() - started)

    for name, shorter in FRAME_CHECKS:
        spawn(frame_job, name, shorter)

    for worker in workers:
        worker.join()

    # Verdicts
    names = [name for name, _, _ in tasks] + [name for name, _, _ in SWEEPS] + [name for name, _ in FRAME_CHECKS]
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
