release-20: make signoff of revision 2.0 under the release bars
===============================================================

A clean clone of commit 92507f8 with an empty build folder ran ``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` once, from 02:13 to 03:20
(66 minutes), exit 0. It built both levels from the RTL, signed off the
slice and then the top under the release bars, and ran the project's own
checks. Nothing was reused from another build.

The build gave the netlists of the working build in which the figures were
recorded (``spin-20``), and the slice of release 1.0:

============================ ================== =================================
File                         sha256             Same as
============================ ================== =================================
``dbe_slice/final.v``        8957745fbca2f5b4   release-3 (release 1.0)
``dbe_slice/final.gds``      fb40e4f86a487d7d   release 1.0's rebuild at ba13e2a
``dbe_top/final.v``          b5952bd7f7ebc771   spin-20
``dbe_top/final.def``        933f18e1f22e3f9f   spin-20
============================ ================== =================================

Sign-off
--------

::

    SIGNOFF PASS dbe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports have ``release`` true and nothing not run, and the record
check compared every figure with ``runs/signoff.csv`` (15 of 15 items for
the slice, 16 of 16 for the top), each equal to the recorded value. The
figures had been recorded by whole ``--record`` runs of the same layouts
(``spin-20``), since sign-off refuses ``--record`` in a release run ("CI
and releases compare figures with the record; write it in a run of your
own"). A first attempt at commit 25d4126 with ``--release --record``
stopped there at once for both levels; it is not counted.

========================= ================ =======================
Figure                    ``dbe_slice``    ``dbe_top``
========================= ================ =======================
setup slack               +17.0 ps         0.0 ps (latch)
hold slack                +6.9 ps          +11.7 ps
static IR drop            0.263% / 0.217%  1.48% / 1.29%
power, workload           47.7 mW          271.8 mW
coverage lines, branches  99.9%, 99.8%     98.8%, 97.3%
mutants all, control      96.7%, 95%       93.3%, 95%
wire length               139,413 um       559,378 um
synthesized cells         27,942           27,614
record                    15 of 15         16 of 16
========================= ================ =======================

Own checks
----------

Four at a time after the shared extractions::

    PASS signoff dbe_slice: SIGNOFF PASS, 34 of 34 checks pass or do not apply
    PASS signoff dbe_top: SIGNOFF PASS, 34 of 34 checks pass or do not apply
    PASS four-state dbe_slice: 3022 core cycles, 3 control outputs, all known by 1.8 ns (2 s)
    PASS scan-sim dbe_slice: 12 chains of 630 to 631 flops, 0 lockup latches, 2039 shift cycles (3 s)
    PASS four-state dbe_top: 8151 core cycles, 6 control outputs, all known by 13.3 ns (6 s)
    PASS flat-clocks: core_clk read flat: slow 29.88 ps skew, 25.08 ps across the slice boundary; fast 28.28 ps skew, 26.61 ps across the slice boundary (0 s)
    PASS clock-arrival: slice registers at most 22.30 ps from the top's mean (fast, u_slice3), limit 44.44 ps (0 s)
    PASS scan-sim dbe_top: 48 chains of 736 to 737 flops, 49 lockup latches, 2361 shift cycles (11 s)
    PASS utilization dbe_slice: 54.01% of the core at the floorplan, target 54%; 54.68% placed, at most 56.5% (1 s)
    PASS scan-chains dbe_slice: 12 chains traced, 7570 of 7570 scan flops in chains (1 s)
    PASS scan-balance dbe_slice: 630 to 631 flops, 0.16% below the longest, at most 5% (1 s)
    PASS floorplan dbe_slice: 55 of 55 checks pass (1 s)
    PASS scan-chains dbe_top: 48 chains traced, at most 48, 35329 of 35329 scan flops in chains (1 s)
    PASS scan-balance dbe_top: 736 to 737 flops, 0.14% below the longest, at most 5% (1 s)
    PASS floorplan dbe_top: 113 of 113 checks pass (1 s)
    PASS slvt dbe_slice: 0.00% of 30078 cells, limit 35% (0 s)
    PASS slvt dbe_top: 0.08% of 33394 cells, limit 35% (0 s)
    PASS mbist-sim: no fault 0x000000001F, slice fault 0x008000001F (slice 2 FFT stage 2), top fault 0x000000081F (weights B bank 1), 6 of 6 fault-set runs read exactly their sets (26 s)
    PASS scan-power: dbe_slice shift 16.9 mW against streaming 47.7 mW; dbe_top shift 101.8 mW against streaming 271.8 mW (6.2 min)
    PASS flat-timing: setup 0.00 ps (func slow), 10.69 ps without the lockup latches, hold 8.97 ps (func fast), 8 modes and corners (25.3 min)
    SIGNOFF CHECKS PASS: 20 of 20 passed

The MBIST runs read IDCODE 0x3AED0001 (``make mbist-sim`` passes
``--idcode 0x3AED0001``). Flat timing across the four slices, by mode and
corner (ps):

======== ====== ============ ============ ============ ========== ==========
Mode     Corner Setup, worst Setup, top   Setup, slice Hold, top  Hold,
                             registers    registers               slices
======== ====== ============ ============ ============ ========== ==========
func     slow   0.00         10.69        16.98        31.29      26.97
func     fast   153.33       186.53       227.25       11.65      8.97
mbist    slow   0.00         10.69        16.98        31.29      26.97
mbist    fast   153.33       186.53       227.25       11.65      8.97
capture  slow   0.00         10.69        16.98        31.29      26.97
capture  fast   153.33       186.53       227.25       11.65      8.97
shift    slow   4,521.78     4,521.78     4,628.81     31.29      26.97
shift    fast   4,692.69     4,692.69     4,782.85     11.65      8.97
======== ====== ============ ============ ============ ========== ==========

The worst setup at SS, 0.00 ps, is a lockup latch that borrows, as in
every release. Against release 1.0's flat timing (release-3), the top's
registers gained 3.70 ps of setup (10.69 against 6.99) and the worst hold
4.36 ps (8.97 against 4.61); the worst hold now lies inside a slice
rather than between ``ring_clk`` and ``core_clk`` in shift.

CI
--

``.ci/run`` on a clean clone of commit 92507f8, with ``env -i`` and an
empty HOME, passed all 11 steps in 16 minutes (02:13 to 02:29), the
equivalent-mutant sweeps, the functional patch test and
``ring-stop-fail-first`` among them. Its first try, at commit 52aa2e8,
failed one step: the equivalent-mutant sweeps found 9,281 differing cycles
between the original and the mutated slice, since the memory models now
drew their power-up bits per instance and the two copies started apart.
Commit 20b6a55 adds ``+sram_zero_power_up``, which the sweep now passes
(92507f8), and leaves the models' default unchanged. A release run of
52aa2e8 that had passed the slice under the release bars was stopped during
the top's sign-off, and the run above was started at 92507f8.

What failed or was not checked
------------------------------

- DRC ran on the sampled windows (238 of the top's 1,189, 36 of the
  slice's 169); LVS traced metal to the cells' pins.
- The flow's slack differs from sign-off's by more than 3 ps on lockup
  latch and output port paths (``correlation-1``, ``signoff/pending``).
- ``make handoff`` ran after this run in the same build; its result is
  given below.
- The run does not compare the top's pins with release 1.0's, and no check
  of the project did. Reading the final DEF afterwards showed that the pin
  placer had moved 271 of the 301 signal pins, by up to 76.6 um, and
  changed the pin order on the west, east and south edges; only
  ``core_clk``, 25 ``scan_in`` pins and four sideband pins stayed. A chip
  routed to release 1.0 or 1.1 would not fit this layout, so it is not
  released. Commit b27b86e places every port from release 1.0's final DEF.
