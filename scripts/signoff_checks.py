#!/usr/bin/env python3
"""Run the project's own sign-off checks, one line of verdict each, and count them."""

import argparse
import concurrent.futures
import json
import math
import os
import re
import signal
import subprocess
import sys
import time
from fnmatch import fnmatch
from pathlib import Path

from check_floorplan import CHAIN_SPREAD_PCT, TARGETS

# At most 48 chains at the top (the specification's scan target)
SCAN_CHAINS_MAX = 48
MBIST_RUNS = {"none": "no fault", "slice": "slice fault", "top": "top fault"}
KILL_GRACE_S = 30


class Unreadable(Exception):
    """A verdict or figure that a check's output does not hold."""


def find(pattern, text, what):
    found = re.search(pattern, text, re.MULTILINE)
    if not found:
        raise Unreadable(f"no {what} in its output")
    return found


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Unreadable(f"{what} '{text}' is not a number")
    return value


def table(text, first, keys, what):
    """Rows of a summary table printed by make: the header starting with
    `first`, then one row per key, each as a dict of column to text."""
    lines = [line.split() for line in text.splitlines()]
    headers = [index for index, words in enumerate(lines) if words[:1] == [first] and len(words) > 2]
    if not headers:
        raise Unreadable(f"no {what} table in its output")
    header = lines[headers[-1]]
    rows = {}
    for words in lines[headers[-1] + 1:]:
        if len(words) != len(header):
            break
        row = dict(zip(header, words))
        key = tuple(row[column] for column in keys)
        if key in rows:
            raise Unreadable(f"{what} table holds {' '.join(key)} twice")
        rows[key] = row
    return rows


def require_rows(rows, expected, what):
    missing = [" ".join(key) for key in expected if key not in rows]
    if missing:
        raise Unreadable(f"{what} table has no row for {', '.join(missing)}")
    extra = [" ".join(key) for key in rows if key not in expected]
    if extra:
        raise Unreadable(f"{what} table has unexpected rows {', '.join(extra)}")


def level_of(name):
    words = name.split()
    if len(words) != 2:
        raise Unreadable(f"check name '{name}' names no level")
    return words[1]


# Readers: each takes the check's name, its output and the run's settings,
# and gives (name, passed, figure) for every line of verdict it makes

def read_scan_sim(name, text, settings):
    level = level_of(name)
    verdict = find(r"^scan shift (PASS|FAIL.*)$", text, "verdict line")
    shape = find(r"^(\w+): (\d+) chains, shift period \S+ ns, (\d+) shift cycles$", text, "chain count")
    lengths = find(r"^chain lengths (\d+) to (\d+), (\d+) flops, (\d+) lockup latches$", text, "chain lengths")
    if shape[1] != level:
        raise Unreadable(f"the run was of {shape[1]}, not {level}")
    figure = f"{shape[2]} chains of {lengths[1]} to {lengths[2]} flops, {lengths[4]} lockup latches, {shape[3]} shift cycles"
    passed = verdict[1] == "PASS"
    if not passed:
        figure = f"{verdict[1][4:].strip(': ')}; {figure}"
    return [(name, passed, figure)]


def read_mbist_sim(name, text, settings):
    verdict = find(r"^mbist (PASS|FAIL)$", text, "verdict line")
    runs = {}
    for block in re.split(r"^run ", text, flags=re.MULTILINE)[1:]:
        run = block.split(":", 1)[0]
        status = re.search(r"^  MBIST_STATUS ([01xz]+) ", block, re.MULTILINE)
        failing = re.search(r"^  fail bits: (.+)$", block, re.MULTILINE)
        passed = re.search(r"^  pass$", block, re.MULTILINE) is not None
        if status and set(status[1]) <= {"0", "1"}:
            shown = f"0x{int(status[1], 2):0{(len(status[1]) + 3) // 4}X}"
        else:
            shown = status[1] if status else "no status"
        if failing and failing[1] != "none":
            shown += f" ({failing[1]})"
        runs[run] = (passed, shown)
    missing = [run for run in MBIST_RUNS if run not in runs]
    if missing:
        raise Unreadable(f"no run {', '.join(missing)} in its output")
    figure = ", ".join(f"{label} {runs[run][1]}{'' if runs[run][0] else ' (FAIL)'}" for run, label in MBIST_RUNS.items())
    sets = [run for run in runs if re.fullmatch(r"set[0-9]+", run)]
    if not sets:
        raise Unreadable("no fault-set run in its output")
    failed_sets = [run for run in sets if not runs[run][0]]
    figure += f", {len(sets) - len(failed_sets)} of {len(sets)} fault-set runs read exactly their sets"
    passed = verdict[1] == "PASS" and all(runs[run][0] for run in MBIST_RUNS) and not failed_sets
    return [(name, passed, figure)]


def read_four_state(name, text, settings):
    level = level_of(name)
    verdict = find(r"^four-state (PASS|FAIL.*)$", text, "verdict line")
    run = find(r"^(\w+): (\d+) core cycles of ", text, "cycle count")
    if run[1] != level:
        raise Unreadable(f"the run was of {run[1]}, not {level}")
    rows = find(r"^output\s+known from \(ns\).*\n((?:.*\n)*?)four-state ", text, "output table")[1].splitlines()
    known = [number(row.split()[1], "known from") for row in rows if row.split()[1] != "never"]
    figure = f"{run[2]} core cycles, {len(rows)} control outputs"
    if known and len(known) == len(rows):
        figure += f", all known by {max(known):.1f} ns"
    passed = verdict[1] == "PASS"
    if not passed:
        figure = f"{verdict[1][4:].strip(': ')}; {figure}"
    return [(name, passed, figure)]


def read_flat_timing(name, text, settings):
    expected = [(mode, corner) for mode in settings.modes for corner in settings.corners]
    rows = table(text, "mode", ("mode", "corner"), "timing")
    require_rows(rows, expected, "timing")
    worst = {}
    failing = []
    for key in expected:
        for column, value in rows[key].items():
            if not column.endswith("_wns"):
                continue
            slack = number(value, f"{column} of {' '.join(key)}")
            if slack < 0:
                failing.append(f"{' '.join(key)} {column} {slack:.2f} ps")
            if column not in worst or slack < worst[column][0]:
                worst[column] = (slack, " ".join(key))
    for column in ("setup_wns", "hold_wns", "top_setup_wns", "slice_setup_wns"):
        if column not in worst:
            raise Unreadable(f"timing table has no column {column}")
    inner = min(worst["top_setup_wns"], worst["slice_setup_wns"])
    figure = (f"setup {worst['setup_wns'][0]:.2f} ps ({worst['setup_wns'][1]}), "
              f"{inner[0]:.2f} ps without the lockup latches, hold {worst['hold_wns'][0]:.2f} ps ({worst['hold_wns'][1]}), "
              f"{len(expected)} modes and corners")
    if failing:
        figure = f"{', '.join(failing[:3])}; {figure}"
    return [(name, not failing, figure)]


def read_flat_clocks(name, text, settings):
    rows = table(text, "corner", ("corner",), "clock")
    require_rows(rows, [(corner,) for corner in settings.corners], "clock")
    parts = []
    for corner in settings.corners:
        skew = number(rows[(corner,)].get("flat_skew", "-"), f"flat_skew at {corner}")
        spread = number(rows[(corner,)].get("spread", "-"), f"spread at {corner}")
        parts.append(f"{corner} {skew:.2f} ps skew, {spread:.2f} ps across the slice boundary")
    return [(name, True, "core_clk read flat: " + "; ".join(parts))]


def read_clock_arrival(name, text, settings):
    verdict = find(r"^clock arrival (PASS|FAIL): (.*)$", text, "verdict line")
    for corner in settings.corners:
        find(rf"^(PASS|FAIL) {corner}: ", text, f"line for {corner}")
    return [(name, verdict[1] == "PASS", verdict[2])]


def read_scan_power(name, text, settings):
    rows = table(text, "level", ("level",), "power")
    require_rows(rows, [(level,) for level in settings.levels], "power")
    parts = []
    passed = True
    for level in settings.levels:
        row = rows[(level,)]
        shift = number(row.get("shift_counted_mw", "-"), f"shift power of {level}")
        streaming = number(row.get("streaming_mw", "-"), f"streaming power of {level}")
        part = f"{level} shift {shift:.1f} mW against streaming {streaming:.1f} mW"
        # The streaming figure must come from sign-off's run on this layout
        if row.get("same_layout") != "yes":
            part += " of another layout"
            passed = False
        if row.get("heavier") != "streaming":
            part += ", shift heavier"
            passed = False
        parts.append(part)
    return [(name, passed, "; ".join(parts))]


def read_floorplan(name, text, settings):
    level = level_of(name)
    target = TARGETS.get(level)
    if target is None:
        raise Unreadable(f"the floorplan check has no targets for {level}")
    names = [f"scan-chains {level}", f"scan-balance {level}", f"floorplan {level}"]
    if "utilization_pct" in target:
        names.insert(0, f"utilization {level}")
    broken = re.search(r"^FAIL input: (.*)$", text, re.MULTILINE)
    verdict = re.search(rf"^check_floorplan: {level}: (pass|FAIL) \((\d+) failed\)$", text, re.MULTILINE)
    if broken or not verdict:
        reason = f"input: {broken[1]}" if broken else "no verdict line in its output"
        return [(line, False, reason) for line in names]
    lines = re.findall(r"^(PASS|FAIL) ([^:]+): (.*)$", text, re.MULTILINE)

    def named(check):
        return [(result == "PASS", detail) for result, found, detail in lines if found == check]

    results = []
    if "utilization_pct" in target:
        found = named("utilization")
        if not found:
            results.append((names[0], False, "no utilization line"))
        else:
            figure = "; ".join(re.sub(r" \([^)]*\)", "", detail) for _, detail in found)
            results.append((names[0], all(ok for ok, _ in found), figure))

    declared, chains, coverage = named("scan chains"), named("scan chain"), named("scan coverage")
    if len(declared) != 1 or len(coverage) != 1:
        results.append((f"scan-chains {level}", False, "no chain count or coverage line"))
    else:
        broken_chains = sum(1 for ok, _ in chains if not ok)
        within = level != "dbe_top" or len(chains) <= SCAN_CHAINS_MAX
        figure = f"{len(chains)} chains traced" + (f", at most {SCAN_CHAINS_MAX}" if level == "dbe_top" else "")
        figure += f", {coverage[0][1]}"
        if not declared[0][0]:
            figure += f", {declared[0][1]}"
        if broken_chains:
            figure = f"{broken_chains} chains broken or out of order; {figure}"
        passed = declared[0][0] and coverage[0][0] and not broken_chains and within \
            and len(chains) == target["chains"]
        results.append((f"scan-chains {level}", passed, figure))

    balance = named("scan balance")
    if len(balance) != 1 or f"at most {CHAIN_SPREAD_PCT:.0f}%" not in balance[0][1]:
        results.append((f"scan-balance {level}", False, "no balance line"))
    else:
        results.append((f"scan-balance {level}", balance[0][0], balance[0][1]))

    failed = sorted({found for result, found, _ in lines if result == "FAIL"})
    figure = f"{len(lines) - int(verdict[2])} of {len(lines)} checks pass"
    if failed:
        figure += f", failed: {', '.join(failed)}"
    results.append((f"floorplan {level}", verdict[1] == "pass" and bool(lines) and not failed, figure))
    return results


def read_slvt(name, text, settings):
    verdict = find(r"^count_vt: SLVT ([\d.]+)% of (\d+) cells, limit (\d+)%: (pass|FAIL)$", text, "verdict line")
    return [(name, verdict[4] == "pass", f"{verdict[1]}% of {verdict[2]} cells, limit {verdict[3]}%")]


READERS = {
    "scan-sim": read_scan_sim,
    "mbist-sim": read_mbist_sim,
    "four-state": read_four_state,
    "flat-timing": read_flat_timing,
    "flat-clocks": read_flat_clocks,
    "clock-arrival": read_clock_arrival,
    "scan-power": read_scan_power,
    "floorplan": read_floorplan,
    "slvt": read_slvt,
}


def duration(seconds):
    return f"{seconds:.0f} s" if seconds < 120 else f"{seconds / 60:.1f} min"


def last_line(text):
    """The last error that a tool printed, else the last line."""
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    errors = [line for line in lines if re.match(r"(Error|ERROR)\b", line)]
    if errors:
        return errors[-1][:160]
    return lines[-1][:160] if lines else "no output"


def run(command, log_path, timeout_s):
    """Run a command in a process group of its own, its output to a log.
    Gives the exit status (None after a time-out), the output and the time."""
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(f"$ {command}\n")
        log.flush()
        process = subprocess.Popen(command, shell=True, executable="/bin/bash", stdin=subprocess.DEVNULL,
                                   stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout_s)
        except subprocess.TimeoutExpired:
            status = None
        except KeyboardInterrupt:
            os.killpg(process.pid, signal.SIGTERM)
            raise
        if status is None:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=KILL_GRACE_S)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
    text = Path(log_path).read_text(errors="replace").split("\n", 1)[-1]
    return status, text, time.monotonic() - start


def judge(name, minutes, command, settings):
    reader = READERS.get(name.split()[0])
    log_path = settings.log_dir / (re.sub(r"[^\w.-]+", "_", name) + ".log")
    if reader is None:
        return [(name, False, "no reader for this check")], 0.0
    timeout_s = minutes * 60
    status, text, seconds = run(command, log_path, timeout_s)
    try:
        results = reader(name, text, settings)
    except Unreadable as error:
        results = [(name, False, f"{error}; last: {last_line(text)}")]
    if status is None:
        results = [(line, False, f"timed out after {duration(timeout_s)}; {figure}") for line, _, figure in results]
    elif status != 0 and all(passed for _, passed, _ in results):
        results = [(line, False, f"exit status {status}; {figure}") for line, _, figure in results]
    return results, seconds


def signoff_line(level, status, report_dir):
    """The sign-off command's own verdict on a level, as its report gives it."""
    name = f"signoff {level}"
    path = report_dir / level / "report.json"
    try:
        report = json.loads(path.read_text())
        verdict = report["verdict"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError) as error:
        return name, False, f"exit status {status}, no readable report ({error})"
    failed = sorted(check for check, entry in checks.items() if entry.get("status") not in ("pass", "n/a"))
    figure = f"SIGNOFF {verdict}, {len(checks) - len(failed)} of {len(checks)} checks pass or do not apply"
    if failed:
        figure += f", failed: {', '.join(failed)}"
    if status != "0":
        figure = f"exit status {status}, {figure}"
    # Only SIGNOFF PASS signs a level off; OPEN exits 0 with items pending
    return name, status == "0" and verdict == "PASS", figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("checks", nargs="*", help="NAME|MINUTES|COMMAND, the name's first word choosing how the output is read")
    parser.add_argument("--signoff", nargs=2, action="append", default=[], metavar=("LEVEL", "STATUS"),
                        help="a level that the sign-off command ran on, and its exit status")
    parser.add_argument("--signoff-dir", default="build/signoff", help="where the sign-off command writes its reports")
    parser.add_argument("--log-dir", required=True)
    parser.add_argument("--levels", default="dbe_slice dbe_top")
    parser.add_argument("--modes", default="func mbist shift capture")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--only", default="", help="run only the checks whose names match one of these patterns")
    parser.add_argument("--jobs", type=int, default=1, help="checks run side by side")
    args = parser.parse_args()

    settings = argparse.Namespace(log_dir=Path(args.log_dir), levels=args.levels.split(),
                                  modes=args.modes.split(), corners=args.corners.split())
    settings.log_dir.mkdir(parents=True, exist_ok=True)
    summary = open(settings.log_dir / "summary.txt", "w")

    def show(name, passed, figure, seconds=None):
        line = f"{'PASS' if passed else 'FAIL'} {name}: {figure}" + (f" ({duration(seconds)})" if seconds is not None else "")
        print(line, flush=True)
        summary.write(line + "\n")
        summary.flush()
        return passed

    verdicts = []
    for level, status in args.signoff:
        verdicts.append((f"signoff {level}", show(*signoff_line(level, status, Path(args.signoff_dir)))))

    patterns = args.only.split()
    selected = []
    for check in args.checks:
        parts = check.split("|", 2)
        if len(parts) != 3:
            verdicts.append((check, show(check, False, "not of the form NAME|MINUTES|COMMAND")))
            continue
        name, minutes, command = parts
        if patterns and not any(fnmatch(name, pattern) for pattern in patterns):
            continue
        try:
            limit = float(minutes)
        except ValueError:
            verdicts.append((name, show(name, False, f"time limit '{minutes}' is not a number")))
            continue
        selected.append((name, limit, command))

    # Checks share build/ only for reading, so they can run side by side;
    # each line is printed as its check ends
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        running = {pool.submit(judge, name, limit, command, settings): name for name, limit, command in selected}
        for done in concurrent.futures.as_completed(running):
            results, seconds = done.result()
            for line, passed, figure in results:
                verdicts.append((line, show(line, passed, figure, seconds)))

    failed = [name for name, passed in verdicts if not passed]
    last = f"{'SIGNOFF CHECKS FAIL' if failed or not verdicts else 'SIGNOFF CHECKS PASS'}: " \
           f"{len(verdicts) - len(failed)} of {len(verdicts)} passed"
    if failed:
        last += f"; failed: {', '.join(failed)}"
    print(last, flush=True)
    summary.write(last + "\n")
    summary.close()
    return 1 if failed or not verdicts else 0


if __name__ == "__main__":
    sys.exit(main())
