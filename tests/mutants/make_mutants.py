#!/usr/bin/env python3
"""Write the mutated copies of the RTL that the equivalent-mutant runs read."""

import argparse
import json
import re
import sys
from pathlib import Path


class PatchError(Exception):
    pass


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise PatchError(f"{where}: expected the text {old!r} once, found it {count} times")
    return text.replace(old, new)


def insert_after_line(text, pattern, addition, where):
    matches = list(re.finditer(pattern, text, re.MULTILINE))
    if len(matches) != 1:
        raise PatchError(f"{where}: expected one line matching {pattern!r}, found {len(matches)}")
    end = text.index("\n", matches[0].end()) + 1
    return text[:end] + addition + text[end:]


# Mutant 98 (rtl/dbe_split.sv:122): u_split.out_last inverted. The register is
# modelled with its output inverted for every reader, its own hold path
# included, so between loads it toggles. The copy keeps the original register
# and adds the mutated one beside it, with a second chan_ovf that reads it.
# out_last must feed chan_ovf alone, or the proof would leave a path unchecked.
def split_pair(source, direct):
    where = "dbe_split.sv"
    uses = len(re.findall(r"\bout_last\b", source))
    if uses != 3:
        raise PatchError(f"{where}: out_last appears {uses} times, expected its declaration, its load and chan_ovf")

    text = replace_once(source, "module dbe_split (", "module split_pair (", where)
    text = replace_once(text, "  output logic        chan_ovf\n",
                        "  output logic        chan_ovf,\n  output logic        chan_ovf_mutant\n", where)

    if direct:
        mutant = ("\n  // Control: out_last inverted at its reader only, so it holds its value\n"
                  "  logic out_last_mutant;\n"
                  "  assign out_last_mutant = ~out_last;\n")
    else:
        mutant = ("\n  // Mutant 98: out_last inverted, hold path included\n"
                  "  logic out_last_q;\n"
                  "  logic out_last_mutant;\n"
                  "  always_ff @(posedge core_clk) out_last_q <= slot[3] ? (pair_index == 8'd255) : out_last_mutant;\n"
                  "  assign out_last_mutant = ~out_last_q;\n")
    text = insert_after_line(text, r"^      out_last    <= \(pair_index == 8'd255\);\n    end\n  end$", mutant, where)

    text = insert_after_line(text, r"^      chan_ovf   <= 1'b0;$", "      chan_ovf_mutant <= 1'b0;\n", where)
    text = insert_after_line(text, r"^      chan_ovf   <= second && out_last && \(sat_seen \|\| channel_sat \|\| spectrum_sat\);$",
                             "      chan_ovf_mutant <= second && out_last_mutant && (sat_seen || channel_sat || spectrum_sat);\n",
                             where)
    return text


# Mutant 27 (rtl/dbe_fft.sv:146): g_position[5].position[6] stuck at 1 in the
# compare that loads the schedule of FFT stage 5. The control sticks the same
# bit at 0, which stops stage 5 from ever taking its schedule.
SCHEDULE_COMPARE = "if (phase && g_position[stage].position == '1)"


def schedule_mutant(source, value):
    stuck = ("{g_position[stage].position[8:7], 1'b%d, g_position[stage].position[5:0]} == '1" % value)
    new = ("if (phase && (stage == 5 ? (%s) : (g_position[stage].position == '1)))" % stuck)
    return replace_once(source, SCHEDULE_COMPARE, new, "dbe_fft.sv")


# Mutant 98 in the whole slice: the register moves out of its block and its
# output is inverted for every reader
def out_last_mutant(source):
    where = "dbe_split.sv"
    text = replace_once(source, "      out_last    <= (pair_index == 8'd255);\n", "", where)
    return insert_after_line(text, r"^      out_zero    <= \(pair_index == 8'd0\);\n    end\n  end$",
                             "\n  logic out_last_q;\n"
                             "  always_ff @(posedge core_clk) out_last_q <= slot[3] ? (pair_index == 8'd255) : out_last;\n"
                             "  assign out_last = ~out_last_q;\n", where)


# Top mutant 0 (rtl/dbe_fft.sv:130): the position counter of FFT stage 3
# steps while phase is low instead of high. The control does the same to the
# counter of stage 1, which loads in the frame start's own cycle and is read
# while phase is high.
POSITION_STEP = "      else if (phase)\n        position <= position + 9'd1;\n"


def step_mutant(source, stage):
    new = "      else if (stage == %d ? !phase : phase)\n        position <= position + 9'd1;\n" % stage
    return replace_once(source, POSITION_STEP, new, "dbe_fft.sv")


# Top mutant 100 (rtl/dbe_fft.sv:126): bit 5 of the value that the reset
# multiplexer passes outside reset inverted, for the position counter of FFT
# stage 6. The load, the step and the hold all come out with bit 5 inverted.
POSITION_NEXT = ("      else if (load)\n"
                 "        position <= 9'(-arrival(stage));\n"
                 "      else if (phase)\n"
                 "        position <= position + 9'd1;\n")


def position_bit5_mutant(source):
    flip = "(stage == 6 ? 9'h020 : 9'h000)"
    new = ("      else if (load)\n"
           "        position <= 9'(-arrival(stage)) ^ %s;\n"
           "      else if (phase)\n"
           "        position <= (position + 9'd1) ^ %s;\n"
           "      else\n"
           "        position <= position ^ %s;\n" % (flip, flip, flip))
    return replace_once(source, POSITION_NEXT, new, "dbe_fft.sv")


# Control of mutant 100: stage 6 never takes a schedule
def schedule_never_mutant(source):
    new = "if (phase && stage != 6 && g_position[stage].position == '1)"
    return replace_once(source, SCHEDULE_COMPARE, new, "dbe_fft.sv")


SWEEP_MUTANTS = {
    "m27": ("dbe_fft.sv", lambda text: schedule_mutant(text, 1)),
    "m27-stuck0": ("dbe_fft.sv", lambda text: schedule_mutant(text, 0)),
    "m98": ("dbe_split.sv", out_last_mutant),
    "top0": ("dbe_fft.sv", lambda text: step_mutant(text, 3)),
    "top0-stage1": ("dbe_fft.sv", lambda text: step_mutant(text, 1)),
    "top100": ("dbe_fft.sv", position_bit5_mutant),
    "top100-never": ("dbe_fft.sv", schedule_never_mutant),
}


# Top mutant 25 (rtl/dbe_frame_ctrl.sv:115): the reset term of bist_q held
# asserted, so bist_q stays 0. The copy is renamed to stand beside the original.
def frame_mutant(source):
    where = "dbe_frame_ctrl.sv"
    text = replace_once(source, "module dbe_frame_ctrl", "module mutant_dbe_frame_ctrl", where)
    return replace_once(text, "      bist_q     <= bist_active;\n", "      bist_q     <= 1'b0;\n", where)


# A whole slice under other module names, so that it can stand beside the
# original in one testbench
def renamed_slice(root, design, mutant, out_dir):
    files = [Path(name) for name in json.loads((root / design).read_text())["files"]]
    modules = [path.stem for path in files if path.stem != "dbe_pkg"]
    target, patch = SWEEP_MUTANTS[mutant]
    if target not in [path.name for path in files]:
        raise PatchError(f"{design} has no {target}")

    out_dir.mkdir(parents=True, exist_ok=True)
    for path in files:
        if path.stem == "dbe_pkg":
            continue
        text = (root / path).read_text()
        if path.name == target:
            text = patch(text)
        for name in modules:
            text = re.sub(r"\b%s\b" % name, "mutant_" + name, text)
        (out_dir / ("mutant_" + path.name)).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["split", "slice", "frame"])
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--design", default="designs/dbe_slice.json")
    parser.add_argument("--mutant", choices=sorted(SWEEP_MUTANTS))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        if args.kind == "split":
            source = (args.root / "rtl/dbe_split.sv").read_text()
            args.out.mkdir(parents=True, exist_ok=True)
            (args.out / "split_pair.sv").write_text(split_pair(source, direct=False))
            (args.out / "split_direct.sv").write_text(split_pair(source, direct=True))
        elif args.kind == "frame":
            source = (args.root / "rtl/dbe_frame_ctrl.sv").read_text()
            args.out.mkdir(parents=True, exist_ok=True)
            (args.out / "mutant_dbe_frame_ctrl.sv").write_text(frame_mutant(source))
        else:
            if not args.mutant:
                parser.error("slice needs --mutant")
            renamed_slice(args.root, args.design, args.mutant, args.out)
    except (PatchError, OSError, KeyError, ValueError) as error:
        print(f"make_mutants: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
