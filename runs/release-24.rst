release-24: make signoff of release 2.1 under the release bars
==============================================================

A clean clone of commit 8ad4b55 with an empty build folder ran ``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` once, from 06:59 to 08:09 on
2026-12-23 (70 minutes), exit 0. It built both levels from the RTL,
signed off the slice and then the top under the release bars, and ran the
project's own checks. Nothing was reused from another build. A CI run of
the same commit (``.ci/run`` in another clean clone, ``env -i`` and an
empty HOME, 07:13 to 07:33) and ``make handoff`` in this build
(``handoff-5``) ran beside it, so its times are longer than an idle
machine's.

============================ ================== =================================
File                         sha256             Same as
============================ ================== =================================
``dbe_slice/final.v``        e1159cbbbe9b9f0f   spin-22, release-23
``dbe_slice/final.gds``      2a73ddff7dd938ee   spin-22, release-23
``dbe_top/final.v``          7b40eed2370e725d   spin-22, release-23
``dbe_top/final.def``        444bc637054e8ba7   spin-22, release-23
``dbe_top/final.gds``        e9ebac2320ad764f   spin-22, release-23
============================ ================== =================================

An earlier release run, ``release-23``, ran the same command in a clean
clone of commit fbd3ad1 (05:43 on 2026-12-23). It gave the same five files
and SIGNOFF PASS at both levels under the release bars, the record check
included, but the top's configuration then counted each slice at release
2.0's 47.7 mW rather than the rebuilt slice's 47.86 mW. It was stopped
during its own checks; commit 8ad4b55 sets the figure, and the top's whole
sign-off ran again with ``--record`` before this run.

Sign-off
--------

::

    SIGNOFF PASS dbe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared every figure with ``runs/signoff.csv`` (15 of
15 items for the slice, 16 of 16 for the top), whose figures the whole
``--record`` runs of ``spin-22`` wrote on the same layout.

========================= ================ =======================
Figure                    ``dbe_slice``    ``dbe_top``
========================= ================ =======================
setup slack               +22.0 ps         0.0 ps (a lockup latch
                                           that borrows)
hold slack                +12.0 ps         +12.0 ps
static IR drop, VDD/VSS   0.265% / 0.236%  1.49% / 1.29%
power, workload           47.86 mW         271.86 mW
coverage lines, branches  99.9%, 99.8%     99.0%, 97.5%
mutants all, control      29 of 30, 19     28 of 30 (one set
                          of 20            aside), 19 of 20
wire length               140,177 um       546,246 um
synthesized cells         27,798           27,822
DRC                       no judged        no judged marker,
                          marker, 36 of    238 of 1,189 windows
                          169 windows
record                    15 of 15         16 of 16
========================= ================ =======================

Mutant survivors of these draws: slice 27 and 98, top 0, 25 and 100 (one
top mutant set aside by sign-off's rule), the five that ``doc/test.rst``
(*Surviving mutants*) argues.

Pins
----

After the run, ``scripts/pin_table.py`` wrote the signal pins of this
build's final DEF to a table, and ``diff`` against ``flow/dbe_top/pins.tsv``
found no difference in any of the 301 rows (name, layer, centre and size).
The same comparison with one pin moved by a track in the table gave a
difference and exit status 1. This comparison is not one of the project's
checks.

Own checks
----------

::

    PASS signoff dbe_slice: SIGNOFF PASS, 34 of 34 checks pass or do not apply
    PASS signoff dbe_top: SIGNOFF PASS, 34 of 34 checks pass or do not apply
    PASS four-state dbe_slice: 3022 core cycles, 3 control outputs, all known by 1.8 ns (1 s)
    PASS scan-sim dbe_slice: 12 chains of 630 to 631 flops, 0 lockup latches, 2039 shift cycles (2 s)
    PASS four-state dbe_top: 8151 core cycles, 6 control outputs, all known by 13.3 ns (3 s)
    PASS flat-clocks: core_clk read flat: slow 24.09 ps skew, 17.48 ps across the slice boundary; fast 25.00 ps skew, 24.94 ps across the slice boundary (0 s)
    PASS clock-arrival: slice registers at most 12.95 ps from the top's mean (fast, u_slice3), limit 44.44 ps (0 s)
    PASS scan-sim dbe_top: 48 chains of 736 to 737 flops, 49 lockup latches, 2361 shift cycles (6 s)
    PASS utilization dbe_slice: 53.98% of the core at the floorplan, target 54%; 54.69% placed, at most 56.5% (1 s)
    PASS scan-chains dbe_slice: 12 chains traced, 7571 of 7571 scan flops in chains (1 s)
    PASS scan-balance dbe_slice: 630 to 631 flops, 0.16% below the longest, at most 5% (1 s)
    PASS floorplan dbe_slice: 55 of 55 checks pass (1 s)
    PASS scan-chains dbe_top: 48 chains traced, at most 48, 35333 of 35333 scan flops in chains (3 s)
    PASS scan-balance dbe_top: 736 to 737 flops, 0.14% below the longest, at most 5% (3 s)
    PASS floorplan dbe_top: 125 of 125 checks pass (3 s)
    PASS slvt dbe_slice: 0.00% of 30324 cells, limit 35% (0 s)
    PASS slvt dbe_top: 0.11% of 33790 cells, limit 35% (0 s)
    PASS mbist-sim: no fault 0x000000001F, slice fault 0x008000001F (slice 2 FFT stage 2), top fault 0x000000081F (weights B bank 1), 6 of 6 fault-set runs read exactly their sets (15 s)
    PASS scan-power: dbe_slice shift 16.9 mW against streaming 47.9 mW; dbe_top shift 102.0 mW against streaming 271.9 mW (5.8 min)
    PASS flat-timing: setup 0.00 ps (func slow), 14.07 ps without the lockup latches, hold 12.03 ps (func fast), 8 modes and corners (23.9 min)
    SIGNOFF CHECKS PASS: 20 of 20 passed

The floorplan check of the top measured the slice channels on the placed
and on the final DEF::

    PASS dbe_slice row channel: final: u_slice0 to u_slice1 9.984 um, at most 10 um
    PASS dbe_slice row channel: final: u_slice2 to u_slice3 9.984 um, at most 10 um
    PASS dbe_slice column channel: final: u_slice0 to u_slice2 9.984 um, at most 10 um
    PASS dbe_slice column channel: final: u_slice1 to u_slice3 9.984 um, at most 10 um

The MBIST runs read IDCODE 0x3AED0001. Flat timing by mode and corner
(ps), from the check's summaries, equal to those of ``spin-22``:

======== ====== ======== ======== ======== ======== ======== ======== ========
Mode     Corner Setup,   Setup,   Setup,   Setup    Setup    Hold,    Hold
                worst    top      slice    into     out of   worst    across
                         regs     regs     slices   slices            boundary
======== ====== ======== ======== ======== ======== ======== ======== ========
func     slow   0.00     14.07    21.98    43.02    0.00     30.81    102.98
func     fast   127.16   195.25   224.70   224.70   127.16   12.03    51.39
mbist    as func
capture  as func
shift    slow   4470.72  4489.54  4633.42  4633.42  4470.72  30.81    102.98
shift    fast   4682.76  4747.88  4785.68  4785.68  4682.76  12.03    51.39
======== ====== ======== ======== ======== ======== ======== ======== ========

The worst setup out of the slices, 0.00 ps, is at the lockup latches that
follow the slices' scan outputs, which borrow; release 2.0's layout had
none that borrowed, and release 1.0's had. The top's registers keep
14.07 ps (at least 6.99 ps asked), and the worst hold is 12.03 ps.

Not run here: ``make dft-self-test`` and ``make revision-equiv``, which are
not part of ``make signoff``; the comparison of 2.1 with 2.0 or 1.1 by an
equivalence proof.
