#!/usr/bin/env python3
"""Four-state simulation of a level's netlist: control outputs known once reset has acted."""

import argparse
import sys
from pathlib import Path

import netlist_sim

CORE_HALF_NS = 0.44444
RING_HALF_NS = 2.5
TCK_HALF_NS = 10.0
RESET_NS = 100.0
FRAME = 1024
TAIL_CYCLES = 300

CONTROLS = {
    "dbe_slice": ["chan_valid", "chan_first", "bist_done"],
    "dbe_top": ["sb_valid", "flag_frame_out", "flag_noise_out[1]", "flag_noise_out[0]", "ring_out_valid", "tdo_en"],
}


def slice_testbench(cycles, assert_reset):
    reset = "1'b0" if assert_reset else "1'b1"
    taps = netlist_sim.package_value("TAPS")
    coefficients = ", ".join(["16'h7fff", "16'h1234", "16'h0400", "16'hfc00", "16'h2000"][:taps])
    return f"""`timescale 1ns/10fs
module four_state_tb;
  logic core_clk = 1'b0;
  logic rst_n = {reset};
  logic [7:0] samp_data = 8'd0;
  logic samp_frame = 1'b0;
  logic [{16 * taps - 1}:0] win_coef = '0;
  wire chan_valid;
  wire chan_first;
  wire bist_done;
  int record;

  always #{CORE_HALF_NS} core_clk = ~core_clk;

{chr(10).join(netlist_sim.instance("dbe_slice", {
        "core_clk": "core_clk", "rst_n": "rst_n", "samp_data": "samp_data", "samp_frame": "samp_frame",
        "win_coef": "win_coef", "chan_valid": "chan_valid", "chan_first": "chan_first", "bist_done": "bist_done"}))}

  // Known samples and coefficients, a frame pulse every {FRAME} cycles after the reset
  initial begin
    record = $fopen("four_state_record.txt", "w");
    win_coef = {{{coefficients}}};
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge core_clk);
      $fwrite(record, "%0.3f %b %b %b\\n", $realtime, chan_valid, chan_first, bist_done);
      if ($realtime >= {RESET_NS})
        rst_n = 1'b1;
      samp_data = $urandom;
      samp_frame = rst_n && ((cycle % {FRAME}) == 0);
    end
    $fclose(record);
    $finish;
  end

endmodule
"""


def top_testbench(cycles, assert_reset):
    reset = "1'b0" if assert_reset else "1'b1"
    return f"""`timescale 1ns/10fs
module four_state_tb;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = {reset};
  logic ring_rst_n = {reset};
  logic trst_n = {reset};
  logic tms = 1'b1;
  logic [7:0] adc0_data = 8'd0;
  logic [7:0] adc1_data = 8'd0;
  logic [7:0] adc2_data = 8'd0;
  logic [7:0] adc3_data = 8'd0;
  logic flag_frame_in = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'd0;
  wire sb_valid;
  wire flag_frame_out;
  wire [1:0] flag_noise_out;
  wire ring_out_valid;
  wire tdo_en;
  int record;
  int responses;

  always #{CORE_HALF_NS} core_clk = ~core_clk;
  always #{RING_HALF_NS} ring_clk = ~ring_clk;
  always #{TCK_HALF_NS} tck = ~tck;

{chr(10).join(netlist_sim.instance("dbe_top", {
        "core_clk": "core_clk", "core_rst_n": "core_rst_n", "ring_clk": "ring_clk", "ring_rst_n": "ring_rst_n",
        "tck": "tck", "trst_n": "trst_n", "tms": "tms",
        "adc0_data": "adc0_data", "adc1_data": "adc1_data", "adc2_data": "adc2_data", "adc3_data": "adc3_data",
        "flag_frame_in": "flag_frame_in", "ring_in_valid": "ring_in_valid", "ring_in_data": "ring_in_data",
        "sb_valid": "sb_valid", "flag_frame_out": "flag_frame_out", "flag_noise_out": "flag_noise_out",
        "ring_out_valid": "ring_out_valid", "tdo_en": "tdo_en"}))}

  // Resets end together, then known samples with a frame pulse every {FRAME} cycles
  initial begin
    record = $fopen("four_state_record.txt", "w");
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(negedge core_clk);
      $fwrite(record, "%0.3f %b %b %b %b %b\\n", $realtime, sb_valid, flag_frame_out, flag_noise_out,
              ring_out_valid, tdo_en);
      if ($realtime >= {RESET_NS}) begin
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        trst_n = 1'b1;
      end
      adc0_data = $urandom;
      adc1_data = $urandom;
      adc2_data = $urandom;
      adc3_data = $urandom;
      flag_frame_in = core_rst_n && ((cycle % {FRAME}) == 0);
    end
    $fclose(record);
    $finish;
  end

  // One ring read of VERSION, so that the ring output moves
  logic [7:0] message [8] = '{{8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}};

  initial begin
    #({RESET_NS} + 1000.0);
    foreach (message[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = message[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  end

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1)
      responses++;

  // One IDCODE shift, so that tdo_en moves: Idle, Select-DR, Capture-DR, 32 shifts, Exit1, Update, Idle
  logic tms_steps [38] = '{{1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0,
                          1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0,
                          1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b0}};

  initial begin
    #({RESET_NS} + 200.0);
    foreach (tms_steps[i]) begin
      @(negedge tck);
      tms = tms_steps[i];
    end
  end

  final
    $display("ring response bytes %0d", responses);

endmodule
"""


def analyse(level, lines):
    """First time each control is known, and every time it is unknown once
    known or once the reset has ended."""
    names = CONTROLS[level]
    first_known = {name: None for name in names}
    late = {name: [] for name in names}
    moved = {name: set() for name in names}
    samples = 0
    for line in lines:
        words = line.split()
        if not words:
            continue
        time = float(words[0])
        values = "".join(words[1:])
        if len(values) != len(names):
            raise netlist_sim.SimulationError(f"unparsed record line: {line}")
        samples += 1
        for name, value in zip(names, values):
            if value in "01":
                moved[name].add(value)
                if first_known[name] is None:
                    first_known[name] = time
            elif time > RESET_NS or first_known[name] is not None:
                late[name].append(time)
    return samples, first_known, late, moved


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["dbe_slice", "dbe_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist", help="netlist of the hardened slice, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--self-test", action="store_true", help="never assert the resets and expect unknown outputs")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    try:
        latency = netlist_sim.package_value("SLICE_LATENCY" if args.level == "dbe_slice" else "TOP_LATENCY")
        invalid = 0 if args.level == "dbe_slice" else netlist_sim.package_value("INVALID_SPECTRA")
        # Long enough for the first valid spectrum to leave and a frame more
        cycles = int(RESET_NS / (2 * CORE_HALF_NS)) + latency + (invalid + 1) * FRAME + TAIL_CYCLES

        origins = [netlist_sim.provenance(args.netlist)]
        sources = netlist_sim.cell_models() + netlist_sim.sram_models()
        if args.level == "dbe_top":
            if not args.slice_netlist:
                raise netlist_sim.SimulationError("the top needs --slice-netlist")
            netlist_sim.check_block_views(origins[0], args.slice_netlist)
            origins.append(netlist_sim.provenance(args.slice_netlist))
            sources.append(netlist_sim.write_run_copy(netlist_sim.read_netlist(args.slice_netlist), work / "dbe_slice.v"))
        sources.append(netlist_sim.write_run_copy(netlist_sim.read_netlist(args.netlist), work / f"{args.level}.v"))
        build = slice_testbench if args.level == "dbe_slice" else top_testbench
        (work / "four_state_tb.sv").write_text(build(cycles, not args.self_test))
        sources.append(str(work / "four_state_tb.sv"))

        record = work / "four_state_record.txt"
        record.unlink(missing_ok=True)
        # The memory models power up with random bits unless told otherwise;
        # this check starts them unknown, as it does the registers
        status, log = netlist_sim.run_simulator(sources, "four_state_tb", work, timeout=args.timeout,
                                                plusargs=["+sram_x_power_up"])
        if status:
            raise netlist_sim.SimulationError(f"simulator exit status {status}, see {log}")
        if not record.is_file():
            raise netlist_sim.SimulationError(f"simulation wrote no record, see {log}")
        samples, first_known, late, moved = analyse(args.level, record.read_text().splitlines())
        if samples != cycles:
            raise netlist_sim.SimulationError(f"record holds {samples} of {cycles} cycles")
    except netlist_sim.SimulationError as error:
        print(f"four-state: {error}", file=sys.stderr)
        return 1

    for origin in origins:
        lines += netlist_sim.describe(origin)
    reset_text = f"resets asserted from 0 to {RESET_NS:g} ns" if not args.self_test else "resets never asserted (self-test)"
    lines.append(f"{args.level}: {cycles} core cycles of {2000 * CORE_HALF_NS:.2f} ps, {reset_text}, "
                 "registers and memories from unknown")
    lines.append("output              known from (ns)  unknown after reset  values seen")
    failed = []
    for name in CONTROLS[args.level]:
        known = "never" if first_known[name] is None else f"{first_known[name]:.3f}"
        seen = ",".join(sorted(moved[name])) or "-"
        lines.append(f"{name:<19} {known:>15}  {len(late[name]):>19}  {seen}")
        if late[name] or first_known[name] is None:
            failed.append(name)
    if args.self_test:
        caught = bool(failed)
        lines.append("self-test " + ("PASS: unknown outputs found without a reset" if caught else "FAIL: no unknown output without a reset"))
        status = 0 if caught else 1
    else:
        lines.append("four-state " + ("PASS" if not failed else f"FAIL: unknown after reset: {', '.join(failed)}"))
        status = 1 if failed else 0
    report = "\n".join(lines) + "\n"
    (work / "report.txt").write_text(report)
    print(report, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
