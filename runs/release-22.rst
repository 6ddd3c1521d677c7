release-22: make signoff of release 2.0 under the release bars
==============================================================

A clean clone of commit f648d04 with an empty build folder ran ``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` once, from 11:42 to 12:49 on
2026-12-22 (67 minutes), exit 0. It built both levels from the RTL, signed
off the slice and then the top under the release bars, and ran the
project's own checks. Nothing was reused from another build. The commit's
RTL, bench, constraints and flow are those of commit 8d1e0e9, the layout of
``top-route-16``; the commits between them change only ``runs/``,
``doc/`` and ``signoff/pending``.

Both levels were built to GDS by 11:48; the slice's sign-off ended at
11:58, the top's at 12:19, and the own checks at 12:49.

============================ ================== =================================
File                         sha256             Same as
============================ ================== =================================
``dbe_slice/final.v``        8957745fbca2f5b4   release-3 (release 1.0)
``dbe_slice/final.gds``      fb40e4f86a487d7d   release 1.0's rebuild at ba13e2a,
                                                release-20
``dbe_top/final.v``          260c7ff4a135bdc3   release-21, spin-21
``dbe_top/final.def``        ccfc933d9b634aa6   release-21
``dbe_top/final.gds``        4399affce13a815c   release-21
============================ ================== =================================

An earlier release run, ``release-21``, ran the same command in a clean
clone of commit 259a55e (07:28 to 08:28 on 2026-12-20, 60 minutes, exit 0),
gave the same five files and the same SIGNOFF and check lines as below.
Its build folder and log were lost with the machine that ran it before
they were committed, so release-22 is the run of record; the figures of
release-21 quoted in ``spin-21`` are those that release-22 gives again.

Sign-off
--------

::

    SIGNOFF PASS dbe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared every figure with ``runs/signoff.csv`` (15 of
15 items for the slice, 16 of 16 for the top); those figures were written
by whole ``--record`` runs of the same layout (``spin-21``).

========================= ================ =======================
Figure                    ``dbe_slice``    ``dbe_top``
========================= ================ =======================
setup slack               +17.0 ps         +13.8 ps (capture, SS,
                                           ``scan_en`` into
                                           ``u_slice0``)
setup, top registers      (n/a)            +14.9 ps
hold slack                +6.9 ps          +10.3 ps
static IR drop, VDD/VSS   0.263% / 0.217%  1.46% / 1.38%
power, workload           47.7 mW          271.3 mW
coverage lines, branches  99.9%, 99.8%     98.8%, 97.3%
mutants all, control      96.7%, 95%       93.3%, 95%
wire length               139,413 um       548,905 um
synthesized cells         27,942           27,614
DRC                       no judged        no judged marker,
                          marker, 36 of    238 of 1,189 windows
                          169 windows
record                    15 of 15         16 of 16
========================= ================ =======================

Mutant survivors of these draws: slice 27 and 98, top 0, 25 and 100 (one
top mutant set aside by sign-off's rule), the same five that
``doc/test.rst`` (*Surviving mutants*) argues.

Own checks
----------

::

    PASS signoff dbe_slice: SIGNOFF PASS, 34 of 34 checks pass or do not apply
    PASS signoff dbe_top: SIGNOFF PASS, 34 of 34 checks pass or do not apply
    PASS four-state dbe_slice: 3022 core cycles, 3 control outputs, all known by 1.8 ns (2 s)
    PASS scan-sim dbe_slice: 12 chains of 630 to 631 flops, 0 lockup latches, 2039 shift cycles (2 s)
    PASS four-state dbe_top: 8151 core cycles, 6 control outputs, all known by 13.3 ns (4 s)
    PASS flat-clocks: core_clk read flat: slow 35.25 ps skew, 35.25 ps across the slice boundary; fast 32.23 ps skew, 32.08 ps across the slice boundary (0 s)
    PASS clock-arrival: slice registers at most 22.33 ps from the top's mean (slow, u_slice2), limit 44.44 ps (0 s)
    PASS scan-sim dbe_top: 48 chains of 736 to 737 flops, 49 lockup latches, 2361 shift cycles (9 s)
    PASS utilization dbe_slice: 54.01% of the core at the floorplan, target 54%; 54.68% placed, at most 56.5% (1 s)
    PASS scan-chains dbe_slice: 12 chains traced, 7570 of 7570 scan flops in chains (1 s)
    PASS scan-balance dbe_slice: 630 to 631 flops, 0.16% below the longest, at most 5% (1 s)
    PASS floorplan dbe_slice: 55 of 55 checks pass (1 s)
    PASS scan-chains dbe_top: 48 chains traced, at most 48, 35329 of 35329 scan flops in chains (1 s)
    PASS scan-balance dbe_top: 736 to 737 flops, 0.14% below the longest, at most 5% (1 s)
    PASS floorplan dbe_top: 113 of 113 checks pass (1 s)
    PASS slvt dbe_slice: 0.00% of 30078 cells, limit 35% (0 s)
    PASS slvt dbe_top: 0.01% of 34980 cells, limit 35% (0 s)
    PASS mbist-sim: no fault 0x000000001F, slice fault 0x008000001F (slice 2 FFT stage 2), top fault 0x000000081F (weights B bank 1), 6 of 6 fault-set runs read exactly their sets (19 s)
    PASS scan-power: dbe_slice shift 16.9 mW against streaming 47.7 mW; dbe_top shift 101.8 mW against streaming 271.3 mW (6.4 min)
    PASS flat-timing: setup 14.43 ps (capture slow), 14.43 ps without the lockup latches, hold 8.97 ps (func fast), 8 modes and corners (23.5 min)
    SIGNOFF CHECKS PASS: 20 of 20 passed

The MBIST runs read IDCODE 0x3AED0001. Flat timing across the four
slices, by mode and corner (ps), from the check's summary:

======== ====== ======== ======== ======== ======== ======== ======== ========
Mode     Corner Setup,   Setup,   Setup,   Setup    Setup    Hold,    Hold
                worst    top      slice    into     out of   worst    across
                         regs     regs     slices   slices            boundary
======== ====== ======== ======== ======== ======== ======== ======== ========
func     slow   14.88    14.88    16.98    42.18    19.79    26.97    95.55
func     fast   206.58   208.19   206.58   206.58   208.55   8.97     52.10
mbist    as func
capture  slow   14.43    14.88    14.43    14.43    19.79    26.97    95.55
capture  fast   as func
shift    slow   4570.75  4570.75  4605.27  4605.27  4577.64  26.97    103.92
shift    fast   4752.86  4752.86  4762.18  4762.18  4764.15  8.97     52.10
======== ====== ======== ======== ======== ======== ======== ======== ========

"Hold across boundary" is the smaller of the hold slacks into and out of
the slices. The worst setup out of the slices is a path through a lockup
latch, which no longer borrows. Against release 1.0's flat timing
(release-3), the top's registers gained 7.89 ps of setup (14.88 against
6.99) and the worst hold 4.36 ps (8.97 against 4.61), which now lies
inside a slice rather than between ``ring_clk`` and ``core_clk`` in
shift.

After the run, in the same build
--------------------------------

* ``make handoff NUM_CORES=8`` (12:57 to 13:06): 25 of 25 views read back
  (``handoff-4``).
* ``make scan-chains``: ``doc/scan_chains.csv``, 12,619 flops and 49
  lockup latches, header naming commit f648d04.
* ``make readme-picture``: ``doc/images/dbe_top.png`` and
  ``dbe_slice.png``.
* ``make -j 4 timing-correlation NUM_CORES=4``: the tables of
  ``correlation-2``; the target exits 2, since port paths differ by more
  than 3 ps (``signoff/pending``, ``flow:correlation``).

A first ``make handoff`` in release-21's build had stopped at once on a
slice stage's input stamp, and ``make timing-correlation`` there had
exited 2; neither log was kept, so the first cause is not known. In
release-22's build ``make handoff`` rebuilt no stage (its log begins with
the two extractions up to date) and passed.

The top's 301 signal pins in ``dbe_top/final.def`` were compared after
the run with ``flow/dbe_top/pins.tsv``, the table written from release
1.0's final DEF: all 301 have the same layer, shape and position. This
comparison was a one-off script, not a project check.

CI
--

``.ci/run`` on a clean clone of commit f648d04, with ``env -i`` and an
empty HOME, passed all 11 steps, ending at 13:19 after a start at about
13:07 (``11 passed, 0 failed``, exit 0).

What failed or was not checked
------------------------------

- DRC ran on the sampled windows (238 of the top's 1,189, 36 of the
  slice's 169); LVS traced metal to the cells' pins.
- The flow's slack differs from sign-off's by more than 3 ps on paths
  started by lockup latches and on output port paths (``correlation-2``,
  ``signoff/pending``).
- The hand-off Liberty views were read back, not compared with sign-off's
  timing of the block.
