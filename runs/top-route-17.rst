top-route-17: the slice channels back to 10 um
==============================================

Release 2.0 had 20.8 um between its rows of slices (``top-route-16``),
against a target of at most 10 um for every slice channel. This record
covers the layouts that brought the row channel back under 10 um, on the
RTL of commit b828b3f (the STATUS count and the frame of one sample
mended, the slice rebuilt with them). Every layout was built by ``make``
from floorplan to the eco stage in a working clone, the top at 6 or 8
threads; the final one was built again at 8 threads in the main build with
the same place and route DEF (sha256 bff428103369e577 and
ec9f14ec58e023cc). Setup and hold are the eco stage's figures on
sign-off's parasitics, at SS for setup.

First try: release 1.0's geometry
---------------------------------

With the row channel at 10 um and the south strip at release 1.0's 24 um,
placement's global route had no overflow (144% at its tightest point, at
the crossing of the channels) and the router ended with no violation, so
the congestion that ``top-route-16`` found at 10 um did not come back. Its
setup failed instead: -36.97 ps in capture, on the four paths from
``scan_en`` to the slices' ``scan_en`` pins, which the eco stage's repair
could not mend in six rounds::

    repair_routed_design: round 0 on sign-off's parasitics, setup -36.97, hold -18.17, pins over limits 0
    repair_routed_design: round 1 on sign-off's parasitics, setup -36.97, hold 11.58, pins over limits 0

The path itself was as long as in release 2.0: the port sits at x 334 um
on the south edge, and its tree runs about 320 um to the slices' pins at
the centre through seven buffers (280 ps). What changed was the slice.
Rebuilt from the mended RTL, its timing view asked for 224 ps of setup on
``scan_en`` at its pin, where release 1.0's slice asked for 148 ps. The
slice's constraints gave ``scan_en`` 300 ps outside in capture, so its own
tree could take that long and still meet; release 1.0's tree had simply
come out faster than the budget asked.

=================================== ============ ============ ============
Layout                              Row channel  Setup, SS    Hold
=================================== ============ ============ ============
Release 1.0's geometry              10.032 um    -36.97 ps    +11.58 ps
Slices' own scan_en branch          10.032 um    -14.55 ps    +11.53 ps
Branch, upper slices 10.8 um lower  10.032 um    -39.75 ps    +11.69 ps
Slice budget 400 ps                 10.032 um    +21.28 ps    +10.86 ps
Budget, upper slices a track lower  9.984 um     +13.98 ps    +10.39 ps
Budget, lower slices a track higher 9.984 um     (overflow)
=================================== ============ ============ ============

The fifth row is the final layout. In the last, the route stage's global
route overflowed and the stage stopped.

Two layouts tried to shorten the top's part of the path. A buffer that
fed only the four slice pins from the port, made before timing-driven
placement, did not survive repair as a branch of its own; the path went
through six other buffers and read -14.55 ps. Keeping the lower slices at
release 2.0's place and moving the upper ones down instead (south strip
13.2 um, north margin 15.8 um) read -39.75 ps. Neither was kept.

The mend is the slice's budget. In capture the slice's ``scan_en`` now has
400 ps outside: the top's 100 ps at its port and about 280 ps for its
tree. The slice's repair then built a faster tree (setup on ``scan_en``
115 ps at the pin; the slice itself at +21.93 ps setup and +12.05 ps hold),
and the top met at +21.28 ps.

The last step was the channel's own width. A mirrored slice moves up to
the next M4 track, so at 10 um the upper slices sat 10.032 um above the
lower ones, which the new floorplan check fails. The row channel is now
9.984 um, one track less, and the upper slices sit 0.048 um below release
1.0's place. Moving the lower slices up a track instead (south strip
24.048 um) left 353 gcell edges short at the route stage's global route,
up to 159% near (196.1, 158.5) um, and the stage stopped there. The final
layout's placement global route has no overflow, 136% at (198.4, 158.5) um
and 3.2% of the die above 100%; the router left no violation; the eco
stage set the ``ring_clk`` delay (5 of 6 buffers kept), found setup met at
+13.99 ps and hold at -9.08 ps, and one round of hold repair (264 buffers)
met hold at +10.39 ps. The die (404.460 x 288.900 um), the pins, the keep-out, the
bumps and the lower slices are as in release 1.0; the window column,
centred on the channel, moves with it.

Sign-off of the final layout
----------------------------

Whole sign-off runs with ``--record`` of both levels on this build (run
``spin-22``, from ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` at
commit e17dbd6)::

    SIGNOFF PASS dbe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

========================= ==================== ====================
Figure                    ``dbe_slice``        ``dbe_top``
========================= ==================== ====================
Setup, SS                 +21.98 ps            0.00 ps (lockup latch
                                               ``scan_lockup_14_0``,
                                               which borrows)
Hold                      +12.05 ps            +12.03 ps
Static IR, VDD / VSS      0.265% / 0.236%      1.48% / 1.29%
Power, workload           47.86 mW             271.22 mW
Wire length               140,177 um           546,246 um
Synthesized cells         27,798               27,822
Coverage, lines/branches  99.87% / 99.81%      99.05% / 97.47%
Mutants, all / control    29 / 19              28 / 19 (one set
                                               aside)
DRC                       no judged marker,    no judged marker,
                          36 of 169 windows    238 of 1,189 windows
========================= ==================== ====================

The top's sign-off configuration still counted each slice at release
2.0's 47.7 mW. Set to the rebuilt slice's 47.86 mW (commit 8ad4b55), the
top's whole sign-off ran again with ``--record`` on the same build and gave
SIGNOFF PASS (29 passed) with power 271.86 mW and IR drop 1.485% on VDD
and 1.294% on VSS; every other figure is as above. Those are the top's
figures in ``runs/signoff.csv``.

At the top the worst setup in every mode is a lockup latch at the end of a
slice chain (``u_slice1/scan_out[2]`` to ``scan_lockup_14_0``), which
borrows; the top's own registers are timed in the project's flat check.

The project's own checks of the same ``make signoff`` passed 20 of 20::

    PASS floorplan dbe_top: 125 of 125 checks pass (4 s)
    PASS flat-timing: setup 0.00 ps (func slow), 14.07 ps without the lockup latches, hold 12.03 ps (func fast), 8 modes and corners (26.6 min)
    PASS clock-arrival: slice registers at most 12.95 ps from the top's mean (fast, u_slice3), limit 44.44 ps (0 s)
    PASS scan-sim dbe_top: 48 chains of 736 to 737 flops, 49 lockup latches, 2361 shift cycles (9 s)
    PASS slvt dbe_top: 0.11% of 33790 cells, limit 35% (0 s)
    SIGNOFF CHECKS PASS: 20 of 20 passed

The floorplan check now measures the gaps between facing slice edges on
the placed and the final DEF. On release 2.0's floorplan, rebuilt from
commit f2a04fc in the working build, it failed on both with 20.832 um
between the rows, as it must. (That rebuild's final DEF differs from
release-22's in the last repair, sha256 a8789eef81b9e77e against
ccfc933d9b634aa6; the slices stand where the floorplan script puts them in
both.) Flat timing puts the top's registers at
+14.07 ps (release 2.0: +14.88 ps), the slices' at +21.98 ps, and the
worst hold at +12.03 ps (release 2.0: +8.97 ps).
