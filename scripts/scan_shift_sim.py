#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's netlist."""

import argparse
import math
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

import netlist_sim

SHIFT_PERIOD_NS = 10.0
SLICE_CHAINS = 12
SLICES = 4
PREAMBLE = 64
MARGIN = 8
SPARE = 64
LOCKUP = re.compile(r"^\s*DLLx\d+_ASAP7_75t_\w+\s+\\?scan_lockup_(\d+)_(\d+)\s", re.MULTILINE)


def read_record(path):
    """Chains of a stitching record: chain -> [(instance, clock)] in scan order."""
    chains = defaultdict(list)
    path = Path(path)
    if not path.is_file():
        raise netlist_sim.SimulationError(f"stitching record missing: {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance", "clock"]:
        raise netlist_sim.SimulationError(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split("\t")
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise netlist_sim.SimulationError(f"{path}:{number}: unparsed line")
        chain, position = int(words[0]), int(words[1])
        if position != len(chains[chain]):
            raise netlist_sim.SimulationError(f"{path}:{number}: position {position} out of order")
        chains[chain].append((words[2].replace("\\", ""), words[3]))
    if sorted(chains) != list(range(len(chains))):
        raise netlist_sim.SimulationError(f"{path}: chains {sorted(chains)} are not numbered from 0 without a gap")
    return dict(chains)


def expected_chains(level, record, slice_record):
    """Every chain as a list of (scope, instance, clock), scan input first,
    and the positions where the record needs a lockup latch."""
    chains = []
    lockups = []
    if level == "dbe_slice":
        for chain in range(len(record)):
            chains.append([("", name, clock) for name, clock in record[chain]])
            lockups.append([i for i in range(1, len(record[chain])) if record[chain][i][1] != record[chain][i - 1][1]])
        return chains, lockups
    if len(slice_record) != SLICE_CHAINS or len(record) != SLICES * SLICE_CHAINS:
        raise netlist_sim.SimulationError("records do not hold 12 slice chains and 48 top chains")
    for chain in range(len(record)):
        scope = f"u_slice{chain // SLICE_CHAINS}"
        head = [(scope, name, clock) for name, clock in slice_record[chain % SLICE_CHAINS]]
        run = [("", name, clock) for name, clock in record[chain]]
        chains.append(head + run)
        # The run starts on another tree than the slice, and may change tree within
        marks = [0] if run else []
        marks += [i for i in range(1, len(run)) if run[i][2] != run[i - 1][2]]
        lockups.append(marks)
    return chains, lockups


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def reference(scope, name):
    path = f"dut.{scope}." if scope else "dut."
    return f"{path}{verilog_name(name)}.QN"


def stimulus(chains):
    """One input sequence a chain: a random preamble of its own, 0011
    repeated, its complement repeated, and a random load of its own that
    stays in the chain for the state check."""
    longest = max(len(chain) for chain in chains)
    repeats = math.ceil((longest + MARGIN) / 4)
    sequences = []
    for index in range(len(chains)):
        draw = random.Random(1000 + index)
        preamble = [draw.randint(0, 1) for _ in range(PREAMBLE)]
        load = [draw.randint(0, 1) for _ in range(longest + SPARE)]
        sequences.append(preamble + [0, 0, 1, 1] * repeats + [1, 1, 0, 0] * repeats + load)
    return sequences


def testbench(level, chains, cycles):
    count = len(chains)
    half = SHIFT_PERIOD_NS / 2
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic scan_clk = 1'b0;",
        "  logic tck = 1'b0;",
        f"  logic [{count - 1}:0] scan_in;",
        f"  wire [{count - 1}:0] scan_out;",
        f"  logic [{count - 1}:0] pattern [{cycles}];",
        "  int out_file;",
        "  int state_file;",
        "",
        f"  always #{half} scan_clk = ~scan_clk;",
        f"  always #{2 * half} tck = ~tck;",
        "",
    ]
    shift = {"scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out", "core_clk": "scan_clk"}
    if level == "dbe_top":
        lines += ["  // Both scanned clocks come from the tester at the shift period, in phase"]
        shift.update({"ring_clk": "scan_clk", "tck": "tck"})
    lines += netlist_sim.instance(level, shift)
    lines += [""]
    for index, chain in enumerate(chains):
        parts = ",\n    ".join(reference(scope, name) for scope, name, _ in chain)
        lines += [f"  wire [{len(chain) - 1}:0] chain_{index} = {{\n    {parts}}};"]
    lines += [
        "",
        "  initial begin",
        "    $readmemb(\"stimulus.txt\", pattern);",
        "    scan_in = '0;",
        "    out_file = $fopen(\"scan_out.txt\", \"w\");",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge scan_clk);",
        "      $fwrite(out_file, \"%b\\n\", scan_out);",
        "      scan_in = pattern[cycle];",
        "    end",
        "    @(negedge scan_clk);",
        "    $fwrite(out_file, \"%b\\n\", scan_out);",
        "    $fclose(out_file);",
        "",
        "    // Chain contents with the clock low, lockup latches open",
        "    state_file = $fopen(\"scan_state.txt\", \"w\");",
    ]
    for index in range(count):
        lines += [f"    $fwrite(state_file, \"%b\\n\", chain_{index});"]
    lines += [
        "    $fclose(state_file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def find_delay(outputs, sequence, shortest_window):
    """Every (delay, polarity) for which the output repeats the input over at
    least the preamble and both pattern blocks."""
    total = len(outputs)
    source = "".join(str(bit) for bit in sequence)
    flipped = "".join(str(1 - bit) for bit in sequence)
    found = []
    for delay in range(1, total - shortest_window + 1):
        seen = outputs[delay:]
        if seen == source[:total - delay]:
            found.append((delay, 0))
        elif seen == flipped[:total - delay]:
            found.append((delay, 1))
    return found


def analyse(chains, lockup_marks, lockups_found, sequences, out_lines, state_lines):
    count = len(chains)
    cycles = len(sequences[0])
    if len(out_lines) != cycles + 1 or any(len(line) != count for line in out_lines):
        raise netlist_sim.SimulationError("scan_out.txt is short or unparsed")
    if len(state_lines) != count:
        raise netlist_sim.SimulationError("scan_state.txt is short or unparsed")
    window = cycles - max(len(chain) for chain in chains) - SPARE
    results = []
    for index, chain in enumerate(chains):
        length = len(chain)
        outputs = "".join(line[count - 1 - index] for line in out_lines)
        matches = find_delay(outputs, sequences[index], window)
        notes = []
        measured = None
        polarity = None
        if len(matches) == 1:
            measured, polarity = matches[0]
        elif not matches:
            others = [other for other in range(count) if other != index and find_delay(outputs, sequences[other], window)]
            if others:
                notes.append(f"output repeats the input of chain {others[0]}")
            elif set(outputs[length + 1:]) <= {"x", "z"}:
                notes.append("output unknown after the load")
            else:
                notes.append("output does not repeat the input (broken)")
        else:
            notes.append(f"{len(matches)} delays fit")

        # Chain contents against the record's order
        state = state_lines[index]
        wrong = []
        if len(state) != length:
            notes.append("state dump of wrong length")
        else:
            for position in range(length):
                expect = sequences[index][cycles - 1 - position] ^ ((position + 1) % 2)
                if state[position] != str(expect):
                    wrong.append(position)
        if wrong:
            first = chain[wrong[0]]
            where = f"{first[0]}/{first[1]}" if first[0] else first[1]
            notes.append(f"{len(wrong)} flops hold the wrong bit, first at position {wrong[0]} ({where})")

        expected_marks = lockup_marks[index]
        latches = sorted(lockups_found.get(index, []))
        if latches != expected_marks:
            notes.append(f"lockup latches at {latches}, record needs {expected_marks}")
        if measured is not None and measured != length:
            notes.append(f"length {measured}, record has {length}")
        if polarity is not None and polarity != length % 2:
            notes.append("output polarity differs from the flop count")
        results.append({
            "chain": index,
            "record": length,
            "length": measured,
            "inverting": polarity,
            "lockups": len(latches),
            "wrong": len(wrong),
            "passed": not notes,
            "notes": notes,
        })
    return results


def instance_span(text, name):
    """Where an instance's name starts and where its port list ends."""
    found = re.search(r"^\s*\w+\s+(" + re.escape(verilog_name(name)) + r")\s*\(", text, re.MULTILINE)
    if not found:
        raise netlist_sim.SimulationError(f"self-test: instance {name} not found")
    return found.start(1), text.index(");", found.start(1)) + 2


def replace_scan_input(text, name, net):
    start, end = instance_span(text, name)
    block = text[start:end]
    found = re.search(r"\.SI\(([^()]*)\)", block)
    if not found:
        raise netlist_sim.SimulationError(f"self-test: no scan input on {name}")
    old = found.group(1).strip()
    block = block[:found.start(1)] + net + block[found.end(1):]
    return text[:start] + block + text[end:], old


def mutate(text, sequences, chains):
    """Three faults in the level's own flops: a break, two flops swapped and an
    extra inversion, each in a chain of its own."""
    own = {index: [item for item in chain if not item[0]] for index, chain in enumerate(chains)}
    candidates = [index for index in own if len(own[index]) > 40]
    if len(candidates) < 3:
        raise netlist_sim.SimulationError("self-test: too few chains with flops of this level")
    broken, swapped, inverted = candidates[1], candidates[len(candidates) // 2], candidates[-2]

    name = own[broken][20][1]
    text, _ = replace_scan_input(text, name, "1'b0")

    # Two flops whose loaded bits differ, so that the swap is visible
    offset = len(chains[swapped]) - len(own[swapped])
    cycles = len(sequences[0])
    first = 10
    second = None
    for other in range(first + 1, len(own[swapped])):
        bits = [sequences[swapped][cycles - 1 - (offset + p)] ^ ((offset + p + 1) % 2) for p in (first, other)]
        if bits[0] != bits[1]:
            second = other
            break
    if second is None:
        raise netlist_sim.SimulationError("self-test: no pair of flops to swap")
    name_a, name_b = own[swapped][first][1], own[swapped][second][1]
    start_a, _ = instance_span(text, name_a)
    start_b, _ = instance_span(text, name_b)
    renames = sorted([(start_a, name_a, name_b), (start_b, name_b, name_a)], reverse=True)
    for start, old, new in renames:
        text = text[:start] + verilog_name(new) + text[start + len(verilog_name(old)):]

    name = own[inverted][30][1]
    text, net = replace_scan_input(text, name, "scan_self_test_inverted")
    insert = text.rindex("endmodule")
    text = (text[:insert] + " wire scan_self_test_inverted;\n"
            f" INVx1_ASAP7_75t_R scan_self_test_inverter (.A({net}), .Y(scan_self_test_inverted));\n" + text[insert:])
    return text, {broken: "broken", swapped: "two flops swapped", inverted: "extra inversion"}


def table(results):
    lines = ["length: measured delay in shift cycles; record: flops in the stitching record, each an inversion;",
             "inverting: measured polarity of the output; wrong bits: flops holding another bit than the record's order gives",
             "chain  length  record  inverting  lockups  wrong bits  result"]
    for item in results:
        length = "-" if item["length"] is None else str(item["length"])
        inverting = "-" if item["inverting"] is None else ("yes" if item["inverting"] else "no")
        verdict = "pass" if item["passed"] else "FAIL: " + "; ".join(item["notes"])
        lines.append(f"{item['chain']:5d}  {length:>6}  {item['record']:6d}  {inverting:>9}  {item['lockups']:7d}  {item['wrong']:10d}  {verdict}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["dbe_slice", "dbe_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="the level's scan_chains.tsv")
    parser.add_argument("--slice-netlist", help="netlist of the hardened slice, for the top")
    parser.add_argument("--slice-record", help="the slice's scan_chains.tsv, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", action="store_true", help="break three chains of a copy and expect exactly those to fail")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        for netlist, chains_file in ((args.netlist, args.record), (args.slice_netlist, args.slice_record)):
            if netlist and chains_file and Path(chains_file).is_file() and Path(netlist).is_file() \
                    and Path(chains_file).stat().st_mtime > Path(netlist).stat().st_mtime:
                raise netlist_sim.SimulationError(f"stitching record {chains_file} is newer than {netlist}")
        record = read_record(args.record)
        slice_record = None
        if args.level == "dbe_top":
            if not args.slice_netlist or not args.slice_record:
                raise netlist_sim.SimulationError("the top needs --slice-netlist and --slice-record")
            slice_record = read_record(args.slice_record)
        chains, lockup_marks = expected_chains(args.level, record, slice_record)
        sequences = stimulus(chains)

        text = netlist_sim.read_netlist(args.netlist)
        origins = [netlist_sim.provenance(args.netlist)]
        sources = netlist_sim.cell_models() + netlist_sim.sram_models()
        if args.level == "dbe_top":
            netlist_sim.check_block_views(origins[0], args.slice_netlist)
            origins.append(netlist_sim.provenance(args.slice_netlist))
            slice_text = netlist_sim.read_netlist(args.slice_netlist)
            for instance in range(SLICES):
                if not re.search(rf"^\s*dbe_slice\s+u_slice{instance}\s", text, re.MULTILINE):
                    raise netlist_sim.SimulationError(f"top netlist has no slice instance u_slice{instance}")
            sources.append(netlist_sim.write_run_copy(slice_text, work / "dbe_slice.v"))
        faults = {}
        if args.self_test:
            text, faults = mutate(text, sequences, chains)
        lockups_found = defaultdict(list)
        for chain, position in LOCKUP.findall(text):
            lockups_found[int(chain)].append(int(position))
        sources.append(netlist_sim.write_run_copy(text, work / f"{args.level}.v"))

        (work / "stimulus.txt").write_text(
            "".join("".join(str(sequences[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n"
                    for cycle in range(len(sequences[0]))))
        (work / "scan_shift_tb.sv").write_text(testbench(args.level, chains, len(sequences[0])))
        sources.append(str(work / "scan_shift_tb.sv"))

        for name in ("scan_out.txt", "scan_state.txt"):
            (work / name).unlink(missing_ok=True)
        status, log = netlist_sim.run_simulator(sources, "scan_shift_tb", work, timeout=args.timeout)
        if status:
            raise netlist_sim.SimulationError(f"simulator exit status {status}, see {log}")
        for name in ("scan_out.txt", "scan_state.txt"):
            if not (work / name).is_file():
                raise netlist_sim.SimulationError(f"simulation wrote no {name}, see {log}")
        out_lines = (work / "scan_out.txt").read_text().split()
        state_lines = (work / "scan_state.txt").read_text().split()
        results = analyse(chains, lockup_marks, lockups_found, sequences, out_lines, state_lines)
    except netlist_sim.SimulationError as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 1

    lines = []
    for origin in origins:
        lines += netlist_sim.describe(origin)
    lines.append(f"{args.level}: {len(chains)} chains, shift period {SHIFT_PERIOD_NS:g} ns, {len(sequences[0])} shift cycles")
    lines += table(results)
    failed = [item["chain"] for item in results if not item["passed"]]
    lengths = [item["record"] for item in results]
    lines.append(f"chain lengths {min(lengths)} to {max(lengths)}, {sum(lengths)} flops, "
                 f"{sum(item['lockups'] for item in results)} lockup latches")
    if args.self_test:
        expected = sorted(faults)
        caught = failed == expected
        for chain, fault in sorted(faults.items()):
            lines.append(f"self-test: chain {chain} given a fault ({fault}): {'caught' if chain in failed else 'MISSED'}")
        lines.append("self-test " + ("PASS: exactly the faulty chains failed" if caught else f"FAIL: failing chains {failed}, faulty {expected}"))
        status = 0 if caught else 1
    else:
        lines.append("scan shift " + ("PASS" if not failed else f"FAIL: chains {failed}"))
        status = 0 if not failed else 1
    report = "\n".join(lines) + "\n"
    (work / "report.txt").write_text(report)
    print(report, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
