Floorplan
=========

The design is laid out in two levels. The channelizer slice is a square
hard block that the top places four times, in a 2 x 2 block whose pin
corners meet in the middle. The top is a 1.4:1 rectangle with the window
memories in a west column, the weight and accumulation memories in an east
region under the PLL keep-out, and the ring, TAP and scan ports in a south
strip. This page derives the sizes and margins from the netlists, so that a
new netlist can be laid out by the same rules. The scripts that apply them
are in ``flow/``, and ``scripts/check_floorplan.py`` holds each placed level
to them.

Slice
-----

Outline
~~~~~~~

The slice is square, sized so that cells, taps and macros fill 54% of the
core at global placement. We size it from the scan-inserted netlist, since
the swap to SDFH adds about a quarter to every flip-flop:

.. math::

   s_\mathrm{core} = \sqrt{\frac{A_\mathrm{cells} + A_\mathrm{taps} + A_\mathrm{macros}}{0.54}}

The tap area is counted as one tap cell every 25 um of each row plus the two
end caps, which two passes of the formula settle. The core side is then
rounded to a whole pair of rows (0.54 um), so that both core edges end on a
ground rail, and the die adds a margin of 2.16 um on each side for the pins.
The rounding moves the utilization by at most half a point.

With the netlist of run ``slice-place-1`` (see ``runs/``):

=========================== ==============
Item                        Value
=========================== ==============
Cells after the scan swap   5,103.0 um2
Macros (six)                2,819.0 um2
Taps and end caps           74.2 um2
Core side                   122.04 um
Die side                    126.36 um
Utilization at floorplan    53.69%
Utilization after placement 54.74%
=========================== ==============

The plan expected 111 to 117 um for about 24,000 cells. This netlist has
29,242 cells, so the slice and with it the top outline are larger until
``TAPS`` is settled.

Macros
~~~~~~

Every memory has all its signal pins on its west edge in M4, so it must
stand upright, R0 or MY, and we turn it so that the pin edge faces the
logic. Each pin edge has a channel of 10 um in front of it that no other
macro enters, and rows stop 2 um from every macro.

========================= ============== ============= =====================
Macro                     Place          Orientation   Pin edge faces
========================= ============== ============= =====================
Tap delay 0 and 1         west, top      MY            east, into the core
FFT stage 2 (128x64)      west, bottom   MY            east, into the core
FFT stage 1 (256x32)      south, first   MY            east, 10 um channel
Reorder banks 0 and 1     south          MY            east, 10 um channels
========================= ============== ============= =====================

The west column holds 2 x 42 + 21.6 = 105.6 um of memories, which fits a
core of 105.6 um or more. On a smaller core the FFT stage 2 memory leaves the
column and joins the south row after stage 1, and the row then spans 98.5 um
plus its last channel. The scripts find each memory by
its master and its instance path (``u_pfb.*``, ``u_fft.u_stage1.*``,
``u_fft.u_stage2.*``, ``u_reorder.*``), so the order follows the data:
filter at the north-west, FFT at the south-west, reorder along the south and
the output logic towards the north-east corner.

Macro origins lie on the M4 track pitch (0.048 um) in y, so that every pin
meets a track, and on 0.432 um in x, which is a multiple of both the site
and the M5 pitch.

Pins
~~~~

All signal pins lie within 40 um of the north-east corner, which is where
the four copies meet at the top:

========= ====== ======= ===================================================
Edge      Layer  Pins    Ports
========= ====== ======= ===================================================
North     M5     118     ``samp_*``, ``win_coef``, ``chan_*``, ``core_clk``
East      M4     44      ``rst_n``, ``fft_shift``, ``bist_*``, ``scan_*``, ``test_mode``
========= ====== ======= ===================================================

Samples, coefficients and channels face the top's horizontal channel, and
control, BIST and scan face its vertical channel. ``core_clk`` is fixed on
the north edge 2.16 um from the corner, so the top's clock tree reaches the
four copies at one point. A 40 um edge holds 833 M5 tracks, so 118 pins use
about one track in seven.

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M2 to M6. The power grid has M1 and M2 rails on every row
boundary, M5 straps of 0.12 um and M6 straps of 0.288 um, both every 5.4 um.
The M6 straps are the block's supply pins, which the top's M7 straps cross.
The memories' M4 supply stripes join the M5 straps that cross them. The
slice's share of the IR budget is 0.3%, and the grid is sized for it at
the first IR run of the slice.

Taps
~~~~

A tap cell stands every 25 um in each row and at both ends of every row
piece, inside the kit's 30 um rule.

Scan
~~~~

The slice has 12 chains, identical in all four copies, since the block is
hardened once. After a first global placement the scan flip-flops are
ordered along a serpentine of horizontal bands and cut into 12 runs of
equal length (641 or 642 flops in run ``slice-place-1``). The band height
that gives the least chain wire is

.. math::

   h = \sqrt{\frac{3 (A_\mathrm{core} + W^2)}{n}}

for *n* flops over a core of width *W*, about 3.2 um here. The slice has one
clock tree, so its chains need no lockup latch. Chains invert at every flop,
since SDFH has only a QN output.

Top
---

Outline
~~~~~~~

The top is two slices high, with an 8 um channel between them, the 24 um
south strip and a 5 um margin, and 1.4 times as wide:

.. math::

   H = 2 s + 37\ \mathrm{um}, \qquad W = 1.4\, H

With the die side of run ``slice-place-1`` (126.36 um) that gives H =
289.72 um and W = 405.61 um.

============================ ============================================
Region                       Extent
============================ ============================================
South strip                  y 0 to 24 um: ring node, registers, TAP,
                             BIST status, reset synchronizers, scan ports
West column                  x 0 to 32 um: window memories (4 x 42 um
                             stacked, MY), input and coefficient registers
Slices                       from x 32, y 24: 2 x 2, 8 um channels,
                             R0 south-west, MX north-west, MY south-east,
                             R180 north-east
East region                  from x 2 s + 40 um to W: 112.9 um wide
PLL keep-out                 40 x 40 um at the north-east corner
============================ ============================================

The east region holds two rows of four 256x128 memories (16.72 x 84 um)
under the keep-out: polarization A's weights and the upper sideband's
accumulators in the upper row, B's weights and the lower sideband's in the
lower row. A row with a 10 um channel at each pin edge needs 4 x 26.72 =
106.9 um of the 112.9 um, and the two rows need 2 x 84 = 168 um of height
below the keep-out, which leaves 57 um above the south strip for the output
registers.

The slice channels carry all traffic between the slices, since the top has
only M7 over a slice. The horizontal channel carries samples and
coefficients east to the center and channels out to the east region, and
the vertical channel carries registers, BIST and scan up from the south
strip.

Power and bumps
~~~~~~~~~~~~~~~

The top grid uses M7, M8 and M9 and joins the slices' M6 pins. Bumps sit on
M9 on a 50 um grid, VDD and VSS alternating as on a checkerboard, so each
rail's nearest bumps are 71 um apart. No bump lies over the keep-out. On a
405.6 x 289.7 um die that is 8 x 5 sites, less the one under the keep-out.
The straps are sized from an IR run at the first top floorplan.

What was run
------------

The slice has been taken through synthesis, floorplan, power grid, scan
swap, global placement, chain stitching and timing-driven repair (run
``slice-place-1``). The top figures above are derived from the slice's size
and have not been laid out yet.
