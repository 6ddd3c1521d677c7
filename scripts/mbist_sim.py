#!/usr/bin/env python3
"""Memory BIST through the TAP on the top's netlist, without and with a memory fault."""

import argparse
import sys
from pathlib import Path

import netlist_sim

CORE_HALF_NS = 0.44444
RING_HALF_NS = 2.5
TCK_HALF_NS = 10.0
IDCODE = 0x1AED0001
IR_CAPTURE = "0101"
POLL_TCK = 100
LIMIT_US = 120

SLICE_MACROS = ["tap delay 0", "tap delay 1", "FFT stage 1", "FFT stage 2", "reorder bank 0", "reorder bank 1"]


def macro_names(taps):
    """Macro of every fail bit of MBIST_STATUS, from bit 5 up."""
    names = [f"window tap {tap}" for tap in range(taps)]
    names += ["weights A bank 0", "weights A bank 1", "weights B bank 0", "weights B bank 1",
              "accumulations USB first", "accumulations USB second",
              "accumulations LSB first", "accumulations LSB second"]
    for slice_number in range(4):
        names += [f"slice {slice_number} {name}" for name in SLICE_MACROS]
    return names


# Faults: a part of the macro's instance path that the RTL and any netlist
# both contain, the macro's name as above, address, bit and stuck value
FAULTS = {
    "none": None,
    "slice": ("u_slice2.u_fft.u_stage2.", "slice 2 FFT stage 2", 77, 5, 1),
    "top": ("u_combiner_b.g_bank[1].", "weights B bank 1", 200, 100, 0),
}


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
  string fault_path;
  int fault_number;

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

    if ($value$plusargs("fault_path=%s", fault_path)) begin
      dbe_mem_fault_pkg::fault_path = fault_path;
      void'($value$plusargs("fault_addr=%d", dbe_mem_fault_pkg::fault_addr));
      void'($value$plusargs("fault_bit=%d", dbe_mem_fault_pkg::fault_bit));
      if ($value$plusargs("fault_value=%d", fault_number))
        dbe_mem_fault_pkg::fault_value = fault_number[0];
    end
    result = $fopen("mbist_result.txt", "w");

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


def check(lines, fault, names, status_bits):
    """Problems found in the testbench's record of one run, and the figures."""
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
            elif len(words) == 2:
                record[words[0]] = words[1:]
            else:
                raise ValueError
        except ValueError:
            problems.append(f"unparsed record line: {line}")
    for key in ("idcode_after_reset", "ir_capture", "idcode", "status_before", "started", "status_final"):
        if key not in record:
            problems.append(f"record has no {key}")
    if problems:
        return problems, {}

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
    failing = [names[index] for index in range(len(names)) if value[5 + index] == "1"]
    unknown = [names[index] for index in range(len(names)) if value[5 + index] not in "01"]
    if done != "11111":
        problems.append(f"done bits {done[::-1]} (slice 3 to top), expected 11111")
    expected = [] if fault is None else [fault[1]]
    if failing != expected:
        problems.append(f"fail bits set for {failing or 'no macro'}, expected {expected or 'none'}")
    if unknown:
        problems.append(f"unknown fail bits: {unknown}")
    started = record["started"][0]
    finished = next((time for time, text in polls if text[::-1][0:5] == "11111"), None)
    figures = {
        "failing": failing,
        "done_by_ns": None if finished is None else finished - started,
        "final": final,
    }
    return problems, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the top's netlist")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--faults", default="none,slice,top", help="runs to make, of: " + ", ".join(FAULTS))
    parser.add_argument("--self-test", action="store_true", help="judge a run with a fault as if it had none, and expect a failure")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    failed = False
    try:
        taps = netlist_sim.package_value("TAPS")
        names = macro_names(taps)
        status_bits = 5 + len(names)
        runs = ["slice"] if args.self_test else args.faults.split(",")
        for run in runs:
            if run not in FAULTS:
                raise netlist_sim.SimulationError(f"unknown fault case {run}")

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

        for run in runs:
            fault = FAULTS[run]
            folder = work / run
            folder.mkdir(exist_ok=True)
            (folder / "mbist_result.txt").unlink(missing_ok=True)
            plusargs = []
            if fault:
                path, _, address, bit, stuck = fault
                plusargs = [f"+fault_path={path}", f"+fault_addr={address}", f"+fault_bit={bit}", f"+fault_value={stuck}"]
            status, log = netlist_sim.run_simulator(sources, "mbist_tb", folder, timeout=args.timeout, plusargs=plusargs)
            result = folder / "mbist_result.txt"
            if status:
                problems = [f"simulator exit status {status}, see {log}"]
                figures = {}
            elif not result.is_file():
                problems = [f"simulation wrote no result, see {log}"]
                figures = {}
            else:
                expected = None if args.self_test else fault
                problems, figures = check(result.read_text().splitlines(), expected, names, status_bits)
            label = "no fault" if fault is None else f"stuck-at-{fault[4]} in {fault[1]} ({fault[0]}, address {fault[2]}, bit {fault[3]})"
            lines.append(f"run {run}: {label}")
            if figures:
                done = figures["done_by_ns"]
                lines.append(f"  MBIST_STATUS {figures['final']} (bit {status_bits - 1} first)")
                if done is not None:
                    lines.append(f"  every done bit set within {done / 1000:.1f} us of the start "
                                 f"(about {done / (2 * CORE_HALF_NS):.0f} core cycles, polled every {POLL_TCK} tck and a shift)")
                lines.append(f"  fail bits: {', '.join(figures['failing']) or 'none'}")
            if problems:
                failed = True
                lines += [f"  FAIL: {problem}" for problem in problems]
            else:
                lines.append("  pass")
    except netlist_sim.SimulationError as error:
        print(f"mbist: {error}", file=sys.stderr)
        return 1

    if args.self_test:
        lines.append("self-test " + ("PASS: a faulty macro judged as fault-free fails" if failed else "FAIL: the faulty run passed"))
        status = 0 if failed else 1
    else:
        lines.append("mbist " + ("FAIL" if failed else "PASS"))
        status = 1 if failed else 0
    report = "\n".join(lines) + "\n"
    (work / "report.txt").write_text(report)
    print(report, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
