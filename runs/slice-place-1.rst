slice-place-1: first placement of the full slice
================================================

The first run of the slice at full size, from synthesis through floorplan,
power grid, scan swap, global placement, chain stitching and timing-driven
repair. It fixed the slice outline, the macro arrangement and the way
threshold flavours are chosen. The RTL was the working tree on top of commit
``983a356`` (the slice's units not yet committed), with
``constraints/dbe_slice.sdc`` in its flow mode. The stage stamps of the run
are kept with its logs under ``build/flow/runs/slice-place-1``.

Results
-------

================================ ==================================
Figure                           Value
================================ ==================================
Cells after synthesis            29,242 (7,697 flip-flops)
Synthesis estimate               met, 4 ps to spare
Standard cells placed            30,293 (and 2,546 taps)
Die and core side                126.36 um, 122.04 um
Utilization, floorplan / placed  53.69% / 54.56%
Setup WNS / TNS (slow corner)    +35.3 ps / 0 ps
Hold WNS (ideal clocks)          -9.2 ps
Global route overflow            0 (10.6% of tracks used)
Threshold flavours               RVT 66.2%, LVT 33.8%, SLVT 0%
Scan                             12 chains of 641 or 642 flops, 0 lockups
================================ ==================================

From the reports::

    worst slack max 35.34
    tns max 0.00
    Design area 8126 um^2 55% utilization.
    [INFO GRT-9011] Tightest area (18.2, 82.1) (20.5, 84.4) um: 93% of what
    detailed routing can fill; 0.0% of the die is above 100%.
    check_floorplan: dbe_slice: pass (0 failed)
    count_vt: SLVT 0.00% of 30293 cells, limit 35%: pass

Decisions
---------

The slice is larger than planned. The plan sized it for about 24,000 cells
at 111 to 117 um; this netlist has 29,242 cells and the rule of 54% gives a
die of 126.36 um. The top outline follows from it (H = 289.72 um, W = 405.61
um) until ``TAPS`` is settled.

The core is tall enough for the west column of two tap delay memories and
FFT stage 2 (105.6 um against 122.04 um), so the south row holds FFT stage 1
and the two reorder banks. The tightest global-route area, 93% of capacity,
lies at the pin edge of tap delay 0, and no area is above capacity.

SLVT cells are barred until a path still fails after repair, and only then
allowed on the failing paths. A trial on a throwaway netlist with the
slice's ports and memories, with SLVT open to repair, ended with 21.6% of
its cells in SLVT although every path met. Here all paths met with RVT and
LVT alone.

What was not run
----------------

No clock tree, routing or extraction: the hold figure is with ideal clocks.
The check that ``scripts/check_floorplan.py`` fails on a bad input was run
once on ``tests/cases/floorplan_macro_orientation``, whose only macro is
turned R180; it failed on that macro's orientation alone. ``signoff run
--early`` on this DEF passed lock, placement (taps), constrained and
exceptions, and failed sdc because the slice's limits give no port budgets,
drivers or loads (``[[timing.port]]``).
