release-3: the release run of 1.0
=================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` ran in a clone of
commit 843e849 with an empty build folder, started at 09:36 on
21 December. The sign-off command ran under its release bars: nothing may
be open, and the record check compares the figures with
``runs/signoff.csv``. After the layouts were built, ``make handoff
NUM_CORES=4`` ran in the same clone alongside the sign-off, and ``make
dft-self-test`` and ``make handoff-self-test`` ran on the same build.

The run ended at 12:28 with exit status 0, after 172 minutes: the slice's
stages took 2 minutes, the top's 52 (40 in its eco stage, from 09:50 to
10:30), the slice's sign-off 10 minutes, the top's 33, and the project's
own checks 74, flat timing 47 and scan power 14 of them.

Sign-off
--------

::

    SIGNOFF PASS dbe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's report holds ``release: true`` and no check that was not run. The
record check passed at both levels (15 and 16 items), so every recorded
figure is equal to the one in ``runs/signoff.csv``, which ``release-1``
wrote. Check lines of the top, with their times in seconds:

::

    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  placement    4 of 4 items passed, 63 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  parasitics   3 of 3 items passed, 257 s
    PASS  electrical   25 of 25 items passed, 261 s
    PASS  slack        84 of 84 items passed, 273 s
    PASS  corners      17 of 17 items passed, 275 s
    PASS  grid         7 of 7 items passed, 346 s
    PASS  crossings    16 of 16 items passed, 389 s
    PASS  equiv        6 of 6 items passed, 531 s
    PASS  constrained  33 of 33 items passed, 717 s
    PASS  exceptions   3 of 3 items passed, 717 s
    PASS  clocks       44 of 44 items passed, 718 s
    PASS  sdc          40 of 40 items passed, 724 s
    PASS  bench        15 of 15 items passed, 733 s
    PASS  coverage     3 of 3 items passed, 785 s
    PASS  macros       15 of 15 items passed, 859 s
    PASS  gatesim      20 of 20 items passed, 866 s
    PASS  lvs          7 of 7 items passed, 983 s
    PASS  routing      5 of 5 items passed, 1178 s
    PASS  rtl          7 of 7 items passed, 1340 s
    PASS  power        5 of 5 items passed, 1590 s
    PASS  mutants      2 of 2 items passed, 1661 s
    PASS  ir           2 of 2 items passed, 1970 s
    PASS  drc          3 of 3 items passed, 1998 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: ... die_area_um2=1.1685e+05 ... power_mw=268.99 period_ns=0.8888
             setup_slack_ns=0 hold_slack_ns=0.004609 timed_endpoints=53520

The slice's figures line:

::

    figures: bench_cycles_per_spectrum=1024 synth_cells=27942 die_area_um2=15560
             core_area_um2=14501 cell_area_um2=5187.4 wire_length_um=1.3941e+05
             power_mw=47.203 period_ns=0.8888 setup_slack_ns=0.016982
             hold_slack_ns=0.006897 timed_endpoints=69603

=========================== ================== ==================
Figure                      dbe_slice          dbe_top
=========================== ================== ==================
Setup, worst of all modes   +17.0 ps           0.0 ps (latch)
Hold, worst of all modes    +6.9 ps            +4.6 ps
Static drop VDD / VSS       0.263% / 0.217%    1.47% / 1.54%
Power, streaming workload   47.2 mW            269.0 mW
DRC windows run             36 of 169          238 of 1,189
Coverage, lines / branches  99.9% / 99.8%      98.8% / 97.2%
Mutants, all / control      29 / 19 of 30 / 20 28 / 19 of 30 / 20
Die area                    15,560 um2         116,848 um2
Synthesized cells           27,942             27,560
=========================== ================== ==================

The slice's final netlist has sha256 8957745fbca2f5b4 and the top's
36c8eb19c9a858a6, the same as in ``release-1`` and ``release-2``; the
layout pictures drawn from this run's GDS are byte for byte those drawn
from ``release-2``'s.

The project's own checks
------------------------

::

    PASS signoff dbe_slice: SIGNOFF PASS, 34 of 34 checks pass or do not apply
    PASS signoff dbe_top: SIGNOFF PASS, 34 of 34 checks pass or do not apply
    PASS scan-sim dbe_slice: 12 chains of 630 to 631 flops, 0 lockup latches, 2039 shift cycles (3 s)
    PASS scan-sim dbe_top: 48 chains of 736 to 736 flops, 49 lockup latches, 2352 shift cycles (14 s)
    PASS mbist-sim: no fault 0x000000001F, slice fault 0x008000001F (slice 2 FFT stage 2), top fault 0x000000081F (weights B bank 1), 6 of 6 fault-set runs read exactly their sets (42 s)
    PASS four-state dbe_slice: 3022 core cycles, 3 control outputs, all known by 1.8 ns (2 s)
    PASS four-state dbe_top: 8151 core cycles, 6 control outputs, all known by 13.3 ns (6 s)
    PASS flat-timing: setup 0.00 ps (func slow), 6.99 ps without the lockup latches, hold 4.61 ps (shift fast), 8 modes and corners (47.3 min)
    PASS flat-clocks: core_clk read flat: slow 45.50 ps skew, 44.71 ps across the slice boundary; fast 36.54 ps skew, 36.54 ps across the slice boundary (10.7 min)
    PASS clock-arrival: slice registers at most 33.13 ps from the top's mean (slow, u_slice1), limit 44.44 ps (1 s)
    PASS scan-power: dbe_slice shift 16.9 mW against streaming 47.2 mW; dbe_top shift 101.8 mW against streaming 269.0 mW (13.7 min)
    PASS utilization dbe_slice: 54.01% of the core at the floorplan, target 54%; 54.68% placed, at most 56.5% (1 s)
    PASS scan-chains dbe_slice: 12 chains traced, 7570 of 7570 scan flops in chains (1 s)
    PASS scan-balance dbe_slice: 630 to 631 flops, 0.16% below the longest, at most 5% (1 s)
    PASS floorplan dbe_slice: 55 of 55 checks pass (1 s)
    PASS scan-chains dbe_top: 48 chains traced, at most 48, 35328 of 35328 scan flops in chains (2 s)
    PASS scan-balance dbe_top: 736 to 736 flops, 0.00% below the longest, at most 5% (2 s)
    PASS floorplan dbe_top: 113 of 113 checks pass (2 s)
    PASS slvt dbe_slice: 0.00% of 30078 cells, limit 35% (0 s)
    PASS slvt dbe_top: 0.00% of 33576 cells, limit 35% (1 s)
    SIGNOFF CHECKS PASS: 20 of 20 passed

Flat timing, worst slack in ps by mode and corner (``flat/timing/summary.txt``):

======== ====== ====== ===== ========== ========== ============ =============
Mode     Corner Setup  Hold  Setup into Setup out  Hold into    Hold out of
                             slices     of slices  slices       slices
======== ====== ====== ===== ========== ========== ============ =============
func     slow   0.00   25.78 69.45      0.00       70.40        101.02
func     fast   116.42 7.43  221.92     116.42     35.18        54.73
mbist    slow   0.00   25.78 69.45      0.00       70.40        101.02
mbist    fast   116.42 7.43  221.92     116.42     35.18        54.73
shift    slow   4559.9 25.78 4638.09    4559.91    96.80        101.02
shift    fast   4733.7 4.61  4788.38    4757.10    42.93        54.73
capture  slow   0.00   25.78 34.28      0.00       70.40        101.02
capture  fast   116.42 7.43  221.92     116.42     35.18        54.73
======== ====== ====== ===== ========== ========== ============ =============

The 0.00 ps setup is a lockup latch that borrows; without the latches the
worst setup is 6.99 ps at the top's registers and 16.98 ps in the slices.
No path fails in any mode or corner.

Self-tests on the same build
----------------------------

``make dft-self-test``, on this run's final netlists:

::

    self-test: chain 1 given a fault (broken): caught
    self-test: chain 6 given a fault (two flops swapped): caught
    self-test: chain 10 given a fault (extra inversion): caught
    self-test PASS: exactly the faulty chains failed
    self-test PASS: a faulty run judged as fault-free and a set run judged against one macro more both fail
    self-test PASS: unknown outputs found without a reset

Hand-off
--------

``make handoff NUM_CORES=4`` ran from 10:45 to 11:10 and ended with
``handoff: 25 of 25 views read``:

::

    read dbe_slice.gds (KLayout): top cell dbe_slice, 176 cells, 124.74 x 124.74 um
    read dbe_slice.lef (OpenROAD): class BLOCK, 124.74 x 124.74 um, 146 signal pins on M4 M5, 1 power and 1 ground pin on M6, 10 obstructions
    read dbe_slice.def (OpenROAD): 73914 instances, 148 pins, 32431 nets
    read dbe_slice.v (OpenSTA): linked, 73914 instances (43830 taps, fill and decaps), 146 ports
    read dbe_slice_nominal.spef (OpenSTA): every loaded driver annotated (79 drivers without loads)
    read dbe_slice_MODE.sdc (OpenSTA): every object matched, 1 clock, 1 reference register, no source or absolute path (each of the four modes)
    read dbe_top.gds (KLayout): top cell dbe_top, dbe_slice merged (379359 instances, as in dbe_slice.gds), 401 cells, 404.46 x 288.90 um
    read dbe_top.lef (OpenROAD): class BLOCK, 404.46 x 288.9 um, 301 signal pins on M4 M5, 1 power and 1 ground pin on M9, 14 obstructions
    read dbe_top.def (OpenROAD): 151330 instances, 303 pins, 37017 nets
    read dbe_top.v (OpenSTA): linked, 151330 instances (117739 taps, fill and decaps), 301 ports
    read dbe_top_nominal.spef (OpenSTA): every loaded driver annotated (119 drivers without loads)
    read dbe_top_MODE.sdc (OpenSTA): every object matched, 3 clocks, 3 reference registers, no source or absolute path (each of the four modes)
    read dbe_top_bumps.csv (csv): 117 supply pin shapes on M9 (VDD 60, VSS 57)
    read dbe_slice_CORNER.lib, dbe_top_CORNER.lib (OpenSTA): slow, typical and fast, 154 and 315 pins

(The lines for the four modes and three corners are folded into one each
here.) ``make handoff-self-test`` then read bad copies of the slice's views
and failed on exactly them, 5 of 9 views read:

::

    FAIL dbe_slice_func.sdc (OpenSTA): Warning 366: dbe_slice_func.sdc line 475, port 'samp_valid' not found.
    FAIL dbe_slice_shift.sdc (OpenSTA): line 1 holds 'source'
    FAIL dbe_slice_capture.sdc (OpenSTA): line 476 holds an absolute path
    FAIL dbe_slice_slow.lib (OpenSTA): Error: 164 .../dbe_slice_slow.lib line 3020, syntax error
    handoff: each bad view failed for its own reason

CI
--

``.ci/run`` with an empty HOME and a bare environment, in a clean clone of
843e849, from 11:56 to 12:16: 9 passed, 0 failed.

What failed or went unchecked
-----------------------------

Nothing failed. Not applicable to the sign-off command: frozen (nothing is
frozen), antenna (the kit has no antenna rules), rebuilt (no rebuilt view
is listed), faults (no fault is listed), and levels at the slice (it holds
no hardened block). Within passing checks the command notes what it did
not do: DRC ran on 238 of the top's 1,189 windows and 36 of the slice's
169; LVS traced metal and vias to the cells' pins, with the memories and,
at the top, the slice taken as their pins; the memories' timing is typical
only; the rtl check rests 584 of the top's 17,190 and 494 of the slice's
23,117 compare points on 20,000 random cycles; power leaves out glitches;
26 of the top's mutants were set aside by the command's rule and redrawn;
the reset crossings of ``core_rst_n``, ``trst_n`` and the ring node are
listed with a reason and not verified by the command.
