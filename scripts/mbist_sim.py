#!/usr/bin/env python3
"""Memory BIST through the TAP on the top's netlist, without faults and with stuck bits in sets of macros."""

import argparse
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import netlist_sim

CORE_HALF_NS = 0.44444
RING_HALF_NS = 2.5
TCK_HALF_NS = 10.0
# IDCODE of release 1.0; revision 1.1 gives --idcode 0x2AED0001
IDCODE = 0x1AED0001
IR_CAPTURE = "0101"
POLL_TCK = 100
LIMIT_US = 120

# Macros in fail-bit order: name, a part of the instance path that the RTL
# and any netlist both contain, words, and the bits that the BIST compares.
# FFT stage 2 sits in a 128x64 macro of which only bits 35:0 are used.
TOP_MACROS = [
    ("weights A bank 0", "u_combiner_a.g_bank[0].", 256, 128),
    ("weights A bank 1", "u_combiner_a.g_bank[1].", 256, 128),
    ("weights B bank 0", "u_combiner_b.g_bank[0].", 256, 128),
    ("weights B bank 1", "u_combiner_b.g_bank[1].", 256, 128),
    ("accumulations USB first", "u_accumulator_usb.g_macro[0].", 256, 128),
    ("accumulations USB second", "u_accumulator_usb.g_macro[1].", 256, 128),
    ("accumulations LSB first", "u_accumulator_lsb.g_macro[0].", 256, 128),
    ("accumulations LSB second", "u_accumulator_lsb.g_macro[1].", 256, 128),
]
SLICE_MACROS = [
    ("tap delay 0", "u_pfb.g_delay[0].", 256, 64),
    ("tap delay 1", "u_pfb.g_delay[1].", 256, 64),
    ("FFT stage 1", "u_fft.u_stage1.", 256, 32),
    ("FFT stage 2", "u_fft.u_stage2.", 128, 36),
    ("reorder bank 0", "u_reorder.g_bank[0].", 256, 32),
    ("reorder bank 1", "u_reorder.g_bank[1].", 256, 32),
]

POSITIONS = ("first", "middle", "last")


def macros(taps):
    """Macro of every fail bit of MBIST_STATUS, from bit 5 up, as (name, path, words, bits)."""
    found = [(f"window tap {tap}", f"u_window.g_tap[{tap}].", 256, 64) for tap in range(taps)]
    found += TOP_MACROS
    for slice_number in range(4):
        found += [(f"slice {slice_number} {name}", f"u_slice{slice_number}.{path}", words, bits)
                  for name, path, words, bits in SLICE_MACROS]
    return found


def macro_names(taps):
    return [name for name, _, _, _ in macros(taps)]


def position_of(address, words):
    return "first" if address == 0 else "last" if address == words - 1 else "middle"


def plan(table):
    """Runs by name, each a list of faults (macro index, address, bit, stuck value).

    Besides the clean run and one fault in a slice and one at the top, each
    set run k plants a fault in every macro whose number (index + 1) has bit
    k set. Every macro is then faulty in some set runs and clean in others,
    and no two macros share a pattern. Faults are counted in run order, for
    each macro size apart, and the count picks the word (first, middle,
    last), then the stuck value, so that every size meets all six. The bits
    follow a count over all faults, to spread them over the word.
    """
    index = {name: number for number, (name, _, _, _) in enumerate(table)}
    runs = {
        "none": [],
        "slice": [(index["slice 2 FFT stage 2"], 77, 5, 1)],
        "top": [(index["weights B bank 1"], 200, 100, 0)],
    }
    count = 0
    by_size = {}
    for code_bit in range((len(table) + 1).bit_length()):
        faults = []
        for number, (_, _, words, bits) in enumerate(table):
            if (number + 1) >> code_bit & 1:
                size = by_size.get((words, bits), 0)
                address = (0, words // 2, words - 1)[size % 3]
                faults.append((number, address, (5 + 11 * count) % bits, size // 3 % 2))
                by_size[(words, bits)] = size + 1
                count += 1
        runs[f"set{code_bit + 1}"] = faults
    return runs


def plan_problems(runs, table):
    """What the set runs fail to cover: every macro faulty and clean, patterns
    unique, and every word position with both stuck values."""
    set_runs = [name for name in runs if name.startswith("set")]
    patterns = {}
    problems = []
    for number, (name, _, _, _) in enumerate(table):
        pattern = tuple(any(fault[0] == number for fault in runs[run]) for run in set_runs)
        if all(pattern) or not any(pattern):
            problems.append(f"{name} is {'faulty' if any(pattern) else 'clean'} in every set run")
        patterns.setdefault(pattern, []).append(name)
    problems += [f"same runs for {', '.join(names)}" for names in patterns.values() if len(names) > 1]
    seen = {(position_of(address, table[number][2]), value)
            for run in set_runs for number, address, _, value in runs[run]}
    problems += [f"no set run has a stuck-at-{value} at the {position} word"
                 for position in POSITIONS for value in (0, 1) if (position, value) not in seen]
    return problems


def coverage(runs, table):
    set_runs = [name for name in runs if name.startswith("set")]
    faulty = [sum(any(fault[0] == number for fault in runs[run]) for run in set_runs) for number in range(len(table))]
    combinations = []
    for value in (0, 1):
        counts = [sum(1 for run in set_runs for number, address, _, stuck in runs[run]
                      if stuck == value and position_of(address, table[number][2]) == position)
                  for position in POSITIONS]
        combinations.append(f"stuck-at-{value} {'/'.join(str(count) for count in counts)}")
    return (f"{len(set_runs)} set runs: each of {len(table)} macros faulty in {min(faulty)} to {max(faulty)} "
            f"of them and clean in the others, no two alike; faults at first/middle/last word: {', '.join(combinations)}")


def testbench(status_bits):
    return f"""`timescale 1ns/10fs
module mbist_tb;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  wire tdo_en;
  int result;

  always #{CORE_HALF_NS} core_clk = ~core_clk;
  always #{RING_HALF_NS} ring_clk = ~ring_clk;
  always #{TCK_HALF_NS} tck = ~tck;

{chr(10).join(netlist_sim.instance("dbe_top", {
        "core_clk": "core_clk", "core_rst_n": "core_rst_n", "ring_clk": "ring_clk", "ring_rst_n": "ring_rst_n",
        "tck": "tck", "trst_n": "trst_n", "tms": "tms", "tdi": "tdi", "tdo": "tdo", "tdo_en": "tdo_en"}))}

  // Drive on the falling edge of tck, sample tdo on the rising edge
  task automatic step(input logic select, input logic data, output logic sampled);
    @(negedge tck);
    tms = select;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  task automatic move(input logic select);
    logic ignored;
    step(select, 1'b0, ignored);
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR and back
  task automatic scan(input logic instruction, input int length, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    move(1'b1);
    if (instruction)
      move(1'b1);
    move(1'b0);
    move(1'b0);
    data_out = 'x;
    for (int i = 0; i < length; i++)
      step(i == length - 1, data_in[i], data_out[i]);
    move(1'b1);
    move(1'b0);
  endtask

  function automatic string bits(input logic [63:0] value, input int length);
    string text = "";
    for (int i = length - 1; i >= 0; i--)
      text = {{text, value[i] === 1'b1 ? "1" : value[i] === 1'b0 ? "0" : "x"}};
    return text;
  endfunction

  initial begin
    logic [63:0] captured;
    logic [63:0] status;
    realtime started;
    string fault_file;
    string fault_path;
    int fault_list;
    int fault_addr;
    int fault_bit;
    int fault_value;
    int planted;

    // Faults, one line each: instance path part, address, bit, stuck value
    result = $fopen("mbist_result.txt", "w");
    planted = 0;
    if ($value$plusargs("faults=%s", fault_file)) begin
      fault_list = $fopen(fault_file, "r");
      if (fault_list == 0)
        $fatal(1, "cannot read the fault list %s", fault_file);
      while ($fscanf(fault_list, "%s %d %d %d", fault_path, fault_addr, fault_bit, fault_value) == 4) begin
        dbe_mem_fault_pkg::add_fault(fault_path, fault_addr, fault_bit, fault_value[0]);
        planted++;
      end
      $fclose(fault_list);
    end
    $fwrite(result, "faults_planted %0d\\n", planted);

    // Resets
    repeat (4) @(negedge tck);
    trst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge tck);

    // Test-Logic-Reset selects IDCODE, then the instruction register's capture
    move(1'b0);
    scan(1'b0, 32, 64'd0, captured);
    $fwrite(result, "idcode_after_reset %s\\n", bits(captured, 32));
    scan(1'b1, 4, 64'b0001, captured);
    $fwrite(result, "ir_capture %s\\n", bits(captured, 4));
    scan(1'b0, 32, 64'd0, captured);
    $fwrite(result, "idcode %s\\n", bits(captured, 32));

    scan(1'b1, 4, 64'b0011, captured);
    scan(1'b0, {status_bits}, 64'd0, status);
    $fwrite(result, "status_before %0.3f %s\\n", $realtime, bits(status, {status_bits}));

    // Start at Update-IR of MBIST_RUN, then poll MBIST_STATUS until every done bit is set
    scan(1'b1, 4, 64'b0010, captured);
    started = $realtime;
    $fwrite(result, "started %0.3f\\n", started);
    scan(1'b1, 4, 64'b0011, captured);
    do begin
      repeat ({POLL_TCK}) move(1'b0);
      scan(1'b0, {status_bits}, 64'd0, status);
      $fwrite(result, "status %0.3f %s\\n", $realtime, bits(status, {status_bits}));
    end while (status[4:0] !== 5'b11111 && $realtime - started < {LIMIT_US} * 1000.0);

    // Once more, to see the result held
    repeat ({POLL_TCK}) move(1'b0);
    scan(1'b0, {status_bits}, 64'd0, status);
    $fwrite(result, "status_final %0.3f %s\\n", $realtime, bits(status, {status_bits}));
    $fclose(result);
    $finish;
  end

endmodule
"""


def status_hex(value, status_bits):
    return f"0x{value:0{(status_bits + 3) // 4}X}"


def check(lines, expected, names, status_bits, planted):
    """Problems found in the testbench's record of one run, and the figures.
    expected holds the fail-bit indices that must read 1, every other must read 0."""
    problems = []
    record = {}
    polls = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        try:
            if words[0] == "status" and len(words) == 3:
                polls.append((float(words[1]), words[2]))
            elif words[0] in ("status_before", "status_final") and len(words) == 3:
                record[words[0]] = [float(words[1]), words[2]]
            elif words[0] == "started" and len(words) == 2:
                record[words[0]] = [float(words[1])]
            elif words[0] == "faults_planted" and len(words) == 2:
                record[words[0]] = [int(words[1])]
            elif len(words) == 2:
                record[words[0]] = words[1:]
            else:
                raise ValueError
        except ValueError:
            problems.append(f"unparsed record line: {line}")
    for key in ("faults_planted", "idcode_after_reset", "ir_capture", "idcode", "status_before", "started", "status_final"):
        if key not in record:
            problems.append(f"record has no {key}")
    if problems:
        return problems, {}

    if record["faults_planted"][0] != planted:
        problems.append(f"the testbench planted {record['faults_planted'][0]} faults, the list holds {planted}")
    expected_idcode = format(IDCODE, "032b")
    for key in ("idcode_after_reset", "idcode"):
        if record[key][0] != expected_idcode:
            problems.append(f"{key} {record[key][0]}, expected {expected_idcode}")
    if record["ir_capture"][0] != IR_CAPTURE:
        problems.append(f"IR captured {record['ir_capture'][0]}, expected {IR_CAPTURE}")
    before = record["status_before"][1]
    if before != "0" * status_bits:
        problems.append(f"status before the run {before}, expected all 0")

    # Status strings are printed most significant bit first
    final = record["status_final"][1]
    if len(final) != status_bits:
        problems.append("final status of wrong length")
        return problems, {}
    value = final[::-1]
    done = value[0:5]
    failing = [index for index in range(len(names)) if value[5 + index] == "1"]
    unknown = [names[index] for index in range(len(names)) if value[5 + index] not in "01"]
    unexpected = [index for index in failing if index not in expected]
    missing = [index for index in sorted(expected) if index not in failing and value[5 + index] == "0"]
    if done != "11111":
        problems.append(f"done bits {done[::-1]} (slice 3 to top), expected 11111")
    if unexpected:
        problems.append("fail bits read 1, expected 0: "
                        + ", ".join(f"{names[index]} (bit {5 + index})" for index in unexpected))
    if missing:
        problems.append("fail bits read 0, expected 1: "
                        + ", ".join(f"{names[index]} (bit {5 + index})" for index in missing))
    if unknown:
        problems.append(f"unknown fail bits: {unknown}")
    wanted = 0x1F | sum(1 << (5 + index) for index in expected)
    started = record["started"][0]
    finished = next((time for time, text in polls if text[::-1][0:5] == "11111"), None)
    figures = {
        "failing": [names[index] for index in failing],
        "unexpected": unexpected,
        "missing": missing,
        "done_by_ns": None if finished is None else finished - started,
        "final": final,
        "expected_hex": status_hex(wanted, status_bits),
        "read_hex": status_hex(int(final, 2), status_bits) if set(final) <= {"0", "1"} else final,
    }
    return problems, figures


def simulate(run, faults, table, sources, work, timeout):
    """One run of the testbench with its faults planted; the simulator's
    exit status, its log, the record's lines or None, and the seconds taken."""
    folder = work / run
    folder.mkdir(exist_ok=True)
    (folder / "mbist_result.txt").unlink(missing_ok=True)
    fault_list = folder / "faults.txt"
    fault_list.write_text("".join(f"{table[number][1]} {address} {bit} {value}\n"
                                  for number, address, bit, value in faults))
    start = time.monotonic()
    status, log = netlist_sim.run_simulator(sources, "mbist_tb", folder, timeout=timeout,
                                            plusargs=[f"+faults={fault_list.resolve()}"])
    result = folder / "mbist_result.txt"
    lines = result.read_text().splitlines() if result.is_file() else None
    return status, log, lines, time.monotonic() - start


def judge(run, outcome, faults, expected, table, status_bits, note=""):
    """Report lines and problems of one run."""
    status, log, record, seconds = outcome
    names = [name for name, _, _, _ in table]
    if status:
        problems, figures = [f"simulator exit status {status}, see {log}"], {}
    elif record is None:
        problems, figures = [f"simulation wrote no result, see {log}"], {}
    else:
        problems, figures = check(record, expected, names, status_bits, len(faults))
    count = len(faults)
    label = "no fault" if not faults else f"{count} faulty macro{'s' if count > 1 else ''}"
    lines = [f"run {run}: {label}{note} ({seconds:.0f} s)"]
    for number, address, bit, value in faults:
        name, path, words, _ = table[number]
        lines.append(f"  fault: {name} ({path}) word {address} ({position_of(address, words)}), bit {bit}, stuck-at-{value}")
    if figures:
        done = figures["done_by_ns"]
        lines.append(f"  MBIST_STATUS {figures['final']} (bit {status_bits - 1} first)")
        lines.append(f"  expected {figures['expected_hex']}, read {figures['read_hex']}")
        if done is not None:
            lines.append(f"  every done bit set within {done / 1000:.1f} us of the start "
                         f"(about {done / (2 * CORE_HALF_NS):.0f} core cycles, polled every {POLL_TCK} tck and a shift)")
        lines.append(f"  fail bits: {', '.join(figures['failing']) or 'none'}")
    if problems:
        lines += [f"  FAIL: {problem}" for problem in problems]
    else:
        lines.append("  pass")
    return lines, problems, figures


def main():
    global IDCODE
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--faults", help="runs to make, comma-separated, of: none, slice, top, set1 and up (default all)")
    parser.add_argument("--self-test", action="store_true",
                        help="judge a faulty run as fault-free and a set run against a set one macro larger, and expect both to fail")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at once")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--idcode", default=hex(IDCODE), help="IDCODE that the TAP must give")
    args = parser.parse_args()

    IDCODE = int(args.idcode, 0)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    failed = False
    try:
        taps = netlist_sim.package_value("TAPS")
        table = macros(taps)
        status_bits = 5 + len(table)
        runs = plan(table)
        problems = plan_problems(runs, table)
        if problems:
            raise netlist_sim.SimulationError("fault plan does not cover the macros: " + "; ".join(problems))

        # Runs and the fail bits each is judged against; a self-test case
        # also names the bits that must differ, read 1 and read 0
        cases = []
        if args.self_test:
            faulty = runs["slice"][0][0]
            planted = [fault[0] for fault in runs["set1"]]
            added = next(number for number in range(len(table)) if number not in planted)
            cases.append(("slice", [], " judged as if fault-free", ([faulty], [])))
            cases.append(("set1", planted + [added], f" judged with {table[added][0]} added to its set", ([], [added])))
        else:
            selected = args.faults.split(",") if args.faults else list(runs)
            for run in selected:
                if run not in runs:
                    raise netlist_sim.SimulationError(f"unknown run {run}, of: {', '.join(runs)}")
                cases.append((run, [fault[0] for fault in runs[run]], "", None))

        origins = [netlist_sim.provenance(args.netlist), netlist_sim.provenance(args.slice_netlist)]
        netlist_sim.check_block_views(origins[0], args.slice_netlist)
        sources = netlist_sim.cell_models() + netlist_sim.sram_models()
        sources.append(netlist_sim.write_run_copy(netlist_sim.read_netlist(args.slice_netlist), work / "dbe_slice.v"))
        sources.append(netlist_sim.write_run_copy(netlist_sim.read_netlist(args.netlist), work / "dbe_top.v"))
        (work / "mbist_tb.sv").write_text(testbench(status_bits))
        sources.append(str(work / "mbist_tb.sv"))
        for origin in origins:
            lines += netlist_sim.describe(origin)
        lines.append(f"core_clk period {2000 * CORE_HALF_NS:.2f} ps, tck {1000 / (2 * TCK_HALF_NS):.0f} MHz, "
                     f"MBIST_STATUS {status_bits} bits")

        jobs = max(1, args.jobs)
        start = time.monotonic()
        with ThreadPoolExecutor(max_workers=jobs) as pool:
            pending = [pool.submit(simulate, run, runs[run], table, sources, work, args.timeout) for run, _, _, _ in cases]
            outcomes = [job.result() for job in pending]
        lines.append(f"{len(cases)} runs in {time.monotonic() - start:.0f} s, at most {jobs} at once")

        caught = []
        for (run, expected, note, difference), outcome in zip(cases, outcomes):
            run_lines, problems, figures = judge(run, outcome, runs[run], expected, table, status_bits, note)
            lines += run_lines
            failed = failed or bool(problems)
            if difference:
                # The run must fail on the deliberate difference and on nothing else
                exact = len(problems) == 1 and bool(figures) and (figures["unexpected"], figures["missing"]) == difference
                caught.append(exact)
                lines.append(f"  self-test: {'failed on the deliberate difference alone' if exact else 'did not fail as it must'}")
        if not args.self_test and not args.faults:
            lines.append(coverage(runs, table))
    except netlist_sim.SimulationError as error:
        print(f"mbist: {error}", file=sys.stderr)
        return 1

    if args.self_test:
        passed = all(caught)
        lines.append("self-test " + ("PASS: a faulty run judged as fault-free and a set run judged against one macro more both fail"
                                     if passed else "FAIL: a bad expectation was not caught on its own difference"))
        status = 0 if passed else 1
    else:
        lines.append("mbist " + ("FAIL" if failed else "PASS"))
        status = 1 if failed else 0
    report = "\n".join(lines) + "\n"
    (work / "report.txt").write_text(report)
    print(report, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
