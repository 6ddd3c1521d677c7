release-11: make signoff of both revisions under the release bars
=================================================================

First invocation
----------------

A clean clone of commit 8e8a489 with an empty build folder ran ``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from 17:33. The build of both
levels and of revision 1.1 took 50 minutes, the top's eco stage most of it,
and gave the same netlists as before:

============================ ================== ==========================
Netlist                      sha256             Same as
============================ ================== ==========================
``dbe_slice/final.v``        8957745fbca2f5b4   release-3
``dbe_top/final.v``          36c8eb19c9a858a6   release-3
``dbe_top_eco1/final.v``     10db41645dfa019f   eco1-1 (DEF equal too)
============================ ================== ==========================

Sign-off then passed the slice and the release top under the release bars::

    SIGNOFF PASS dbe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off of ``dbe_top_eco1`` failed every check at once::

    ERROR design       0 of 1 items passed, 0 s
            error run: design: there is no file build/dbe_top_eco1/design.json
    SIGNOFF FAIL dbe_top_eco1 (not signed off): 1 passed; failed: design, bench, ...

``make signoff`` built the revision's layout but not its design file, which
the sign-off configuration names; on the working build it had been made by
``make eco-source``, and CI makes it the same way. Commit ed2d4ce makes
``make signoff`` depend on it. The run was stopped during the own checks.

Second invocation
-----------------

The same clone, updated to commit ed2d4ce, ran ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--release`` again in the same build from 19:03.
Every layout stage was up to date by content, so it went straight to the
three sign-off runs and the own checks.

It gave SIGNOFF PASS under the release bars for all three configurations
(each report has ``release`` true and nothing not run) and passed every own
check of both revisions, in 1 hour 58 minutes, exit 0. The slice's and the
top's sign-off repeated the first invocation's verdicts on the same layouts.

::

    SIGNOFF PASS dbe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS dbe_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

========================= ================ ================ ==================
Figure                    ``dbe_slice``    ``dbe_top``      ``dbe_top_eco1``
========================= ================ ================ ==================
setup slack               +17.0 ps         0.0 ps (latch)   0.0 ps (latch)
hold slack                +6.9 ps          +4.6 ps          +4.6 ps
static IR drop            0.263%           1.47% / 1.54%    1.47% / 1.54%
power, workload           47.2 mW          269.0 mW         269.0 mW
coverage lines, branches  99.9%, 99.8%     98.8%, 97.2%     98.8%, 97.2%
mutants all, control      96.7%, 95%       93.3%, 95%       93.3%, 95%
cells added, removed      -                -                37, 28
cells moved, resized      -                -                0, 0
nets routed again         -                -                134
record                    15 of 15         16 of 16         16 of 16
========================= ================ ================ ==================

The own checks, four at a time after the shared extractions (the lines of
release 1.0 carry no level name or that of a level, those of revision 1.1
name ``dbe_top_eco1``)::

    PASS signoff dbe_slice: SIGNOFF PASS, 34 of 34 checks pass or do not apply
    PASS signoff dbe_top: SIGNOFF PASS, 34 of 34 checks pass or do not apply
    PASS signoff dbe_top_eco1: SIGNOFF PASS, 34 of 34 checks pass or do not apply
    PASS four-state dbe_slice: 3022 core cycles, 3 control outputs, all known by 1.8 ns
    PASS scan-sim dbe_slice: 12 chains of 630 to 631 flops, 0 lockup latches, 2039 shift cycles
    PASS four-state dbe_top: 8151 core cycles, 6 control outputs, all known by 13.3 ns
    PASS flat-clocks: core_clk read flat: slow 45.50 ps skew, 44.71 ps across the slice boundary; fast 36.54 ps skew, 36.54 ps across the slice boundary
    PASS clock-arrival: slice registers at most 33.13 ps from the top's mean (slow, u_slice1), limit 44.44 ps
    PASS scan-sim dbe_top: 48 chains of 736 to 736 flops, 49 lockup latches, 2352 shift cycles
    PASS utilization dbe_slice: 54.01% of the core at the floorplan, target 54%; 54.68% placed, at most 56.5%
    PASS scan-chains dbe_slice: 12 chains traced, 7570 of 7570 scan flops in chains
    PASS scan-balance dbe_slice: 630 to 631 flops, 0.16% below the longest, at most 5%
    PASS floorplan dbe_slice: 55 of 55 checks pass
    PASS scan-chains dbe_top: 48 chains traced, at most 48, 35328 of 35328 scan flops in chains
    PASS scan-balance dbe_top: 736 to 736 flops, 0.00% below the longest, at most 5%
    PASS floorplan dbe_top: 113 of 113 checks pass
    PASS slvt dbe_slice: 0.00% of 30078 cells, limit 35%
    PASS slvt dbe_top: 0.00% of 33576 cells, limit 35%
    PASS scan-sim dbe_top_eco1: 48 chains of 736 to 737 flops, 49 lockup latches, 2361 shift cycles
    PASS mbist-sim: no fault 0x000000001F, slice fault 0x008000001F (slice 2 FFT stage 2), top fault 0x000000081F (weights B bank 1), 6 of 6 fault-set runs read exactly their sets
    PASS four-state dbe_top_eco1: 8151 core cycles, 6 control outputs, all known by 13.3 ns
    PASS mbist-sim dbe_top_eco1: no fault 0x000000001F, slice fault 0x008000001F (slice 2 FFT stage 2), top fault 0x000000081F (weights B bank 1), 6 of 6 fault-set runs read exactly their sets
    PASS flat-clocks dbe_top_eco1: core_clk read flat: slow 45.51 ps skew, 44.72 ps across the slice boundary; fast 36.58 ps skew, 36.58 ps across the slice boundary
    PASS clock-arrival dbe_top_eco1: slice registers at most 33.13 ps from the top's mean (slow, u_slice1), limit 44.44 ps
    PASS scan-power: dbe_slice shift 16.9 mW against streaming 47.2 mW; dbe_top shift 101.8 mW against streaming 269.0 mW
    PASS scan-chains dbe_top_eco1: 48 chains traced, at most 48, 35329 of 35329 scan flops in chains
    PASS scan-balance dbe_top_eco1: 736 to 737 flops, 0.14% below the longest, at most 5%
    PASS floorplan dbe_top_eco1: 113 of 113 checks pass
    PASS slvt dbe_top_eco1: 0.00% of 33585 cells, limit 35%
    PASS scan-power dbe_top_eco1: dbe_slice shift 16.9 mW against streaming 47.2 mW; dbe_top shift 101.8 mW against streaming 269.0 mW
    PASS flat-timing: setup 0.00 ps (func slow), 6.99 ps without the lockup latches, hold 4.61 ps (shift fast), 8 modes and corners
    PASS flat-timing dbe_top_eco1: setup 0.00 ps (func slow), 6.56 ps without the lockup latches, hold 4.61 ps (shift fast), 8 modes and corners
    SIGNOFF CHECKS PASS: 32 of 32 passed

``make handoff`` was not run in this build. Its layouts equal those of the
working build (same netlists of all three, same DEF of revision 1.1), where
``handoff-3`` wrote and read back both revisions' views. CI ran on a clean
clone of commit 8e8a489 with an empty HOME (``.ci/run``): 11 steps passed, 0
failed, 21 minutes. Commit ed2d4ce adds only the design file's prerequisite
to ``make signoff``, which CI does not run.

What failed or was not checked
------------------------------

- The first invocation from the empty build did not sign off revision 1.1,
  for the reason above; the passing invocation reused that build. No run
  went from an empty build to all three passes in one make.
- DRC ran on the sampled windows (238 of the top's 1,189, 36 of the slice's
  169); LVS traced metal to the cells' pins.
