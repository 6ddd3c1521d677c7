Integration notes
=================

Aoede-DBE is delivered as one hard block, ``dbe_top``, with four copies of
the hardened slice ``dbe_slice`` inside it. This page is for the chip team
that places it. Port behaviour is in the interface document
(*Aoede-DBE interface*), the floorplan's derivation in *Floorplan*, and the
test procedures in *Test*.

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff/``.
The block is delivered with the views below; none of them is committed,
because every one is rebuilt from the repository by ``make``.

================= ===================================================
View              Content
================= ===================================================
GDS               ``dbe_top.gds`` with the slice's layout merged in
LEF               abstract of ``dbe_top`` (pins on its south, west,
                  east and north edges, obstructions over the core)
Liberty           slow, typical and fast timing views of ``dbe_top``
Netlist           ``dbe_top.v`` and ``dbe_slice.v``, with scan
SPEF              extracted parasitics of each level at each corner
SDC               ``constraints/dbe_top.sdc``, one file for all modes
================= ===================================================

Constraints and modes
---------------------

One SDC per level sets its mode from ``SIGNOFF_MODE`` (``func``,
``mbist``, ``shift`` or ``capture``). Without it the SDC takes the flow's own
mode, which has the functional clocks with ``scan_en`` and ``test_mode``
free, so that timing repair sees the functional, capture and reset-bypass
paths at once. The chip's own constraints should read ours in the mode at
hand.

============= ============ ============ ============ ====================
Mode          core_clk     ring_clk     tck          Held by the SDC
============= ============ ============ ============ ====================
func          888.8 ps     5 ns         20 ns        scan_en 0, test_mode 0
mbist         888.8 ps     5 ns         20 ns        scan_en 0, test_mode 0
shift         10 ns        10 ns        20 ns        scan_en 1, test_mode 1
capture       888.8 ps     5 ns         20 ns        test_mode 1
============= ============ ============ ============ ====================

The three clocks are mutually asynchronous, except in ``shift``, where both
scanned clocks come from one tester clock in phase. Every path between
asynchronous clocks is bounded by ``set_max_delay -ignore_clock_latency`` of
one period of the destination clock, with its hold check removed, and every
such crossing ends in a two-stage synchronizer or is qualified by one. The
reset ports are bounded the same way.

Port budgets count from the mean clock arrival at the port registers:
samples 400 ps, sideband outputs 355 ps, noise and frame flags 445 ps, ring
and TAP ports half their clock's period, with ``tdo`` and ``tdo_en`` timed
from the falling edge of ``tck``, and scan ports half the shift period.

Clocks and resets
-----------------

``core_clk`` enters on the north edge beside the keep-out, where the chip's
PLL sits. ``ring_clk`` and ``tck`` enter on the south edge. Each reset is
asynchronous at the port and is synchronized inside the block, so the chip
may assert it at any time; it must stay low for at least two periods of its
clock (two ``ring_clk`` periods for ``core_rst_n``, so that the ring node
sees it). After ``core_rst_n`` the first sample at the ports is position 0
of frame 0.

Power
-----

The block is fed by bumps on M9 on a 50 um checkerboard, VDD and VSS
alternating, with none over the PLL keep-out. The chip's bump map must keep
these positions (see *Floorplan*). The IR budget of 3% at 1.25 times the
heavier load is shared as 0.3% in the slice and 2.1% at the top.

Keep-out
--------

The 40 x 40 um area at the north-east corner has no cell, macro, wire or
bump of the block. The chip may route its PLL there.

Known limits
------------

These are listed in the README with their status. Two concern
integration: the memories are the kit's abstract SRAM views with typical
timing only, so every path that touches them carries a 10% derate and their
power is an estimate; and the slice is larger than planned (28,000 cells),
which made the top 404 x 289 um instead of about 370 x 265 um.
