Floorplan
=========

The design is laid out in two levels. The channelizer slice is a square
hard block that the top places four times, in a 2 x 2 block whose pin
corners meet in the middle. The top is a 1.4:1 rectangle with the window
memories in a west column, the weight and accumulation memories in an east
region under the PLL keep-out, and the ring, TAP and scan ports in a south
strip. This page derives the sizes and margins from the netlists, so that a
new netlist is laid out by the same rules. The scripts that apply them are
in ``flow/``, and ``scripts/check_floorplan.py`` holds each placed level to
them. The figures come from runs ``slice-ir-2`` and ``top-route-14`` (see
``runs/``), with ``TAPS`` = 3, unless a section names another run.

Slice
-----

Outline
~~~~~~~

The slice is square, sized so that cells, taps and macros fill 54% of the
core. We size it from the scan-inserted netlist, since the swap to SDFH adds
about a quarter to every flip-flop:

.. math::

   s_\mathrm{core} = \sqrt{\frac{A_\mathrm{cells} + A_\mathrm{taps} + A_\mathrm{macros}}{0.54}}

The tap area is counted as one tap cell every 25 um of each row plus the two
end caps, which two passes of the formula settle. The core side is then
rounded to a whole pair of rows (0.54 um), so that both core edges end on a
ground rail, and the die adds 2.16 um on each side for the pins. The
rounding moves the utilization by at most half a point, and placement adds
its repair buffers on top.

=========================== ==============
Item                        Value
=========================== ==============
Cells after the scan swap   4,939.2 um2
Macros (six)                2,819.0 um2
Taps and end caps           74.2 um2
Core side                   120.42 um
Die side                    124.74 um
Utilization at floorplan    54.01%
Utilization after placement 54.68%
=========================== ==============

Macros
~~~~~~

Every memory has all its signal pins on its west edge in M4, so it must
stand upright, R0 or MY, and we turn it so that the pin edge faces the
logic. Each pin edge has a channel of at least 10 um in front of it that no
other macro enters, and rows stop 2 um from every macro.

========================= ============== ============= =====================
Macro                     Place          Orientation   Pin edge faces
========================= ============== ============= =====================
Tap delay 0 and 1         west, top      MY            east, into the core
FFT stage 2 (128x64)      west, bottom   MY            east, into the core
FFT stage 1 (256x32)      south, first   MY            east, 13 um channel
Reorder banks 0 and 1     south          MY            east, 13 um channels
========================= ============== ============= =====================

The west column holds 2 x 42 + 21.6 um of memories and two gaps of 0.96 um,
107.5 um in all, which fits a core of that height or more. The gaps are
there because the router could not reach the top pin of a memory where two
abut (two M4 spacing faults in the first routed slice). On a smaller core
the FFT stage 2 memory leaves the column and joins the south row after stage
1. The scripts find each memory by its master and its instance path
(``u_pfb.*``, ``u_fft.u_stage1.*``, ``u_fft.u_stage2.*``, ``u_reorder.*``),
so the order follows the data: filter at the north-west, FFT at the
south-west, reorder along the south and the output logic towards the
north-east corner.

The M5 power straps come in pairs every 5.4 um. A strap pair over a pin edge
takes the vias that the pins need, so we set the straps' offset to put the
column's pin edge midway between two pairs, move the first macro of the
south row east until its pin edge is at least 1 um clear of them, and step
the row by whole strap pitches (21.6 um), which keeps every pin edge in the
same place between pairs. That is why the south channels are 13 um. Macro
origins lie on the M4 track pitch (0.048 um) in y, so every pin meets a
track, and on 0.432 um in x, a multiple of both the site and the M5 pitch.

Pins
~~~~

All signal pins lie within 40 um of the north-east corner, which is where
the four copies meet at the top:

========= ====== ======= ===================================================
Edge      Layer  Pins    Ports
========= ====== ======= ===================================================
North     M5     102     ``samp_*``, ``win_coef``, ``chan_*``, ``core_clk``
East      M4     44      ``rst_n``, ``fft_shift``, ``bist_*``, ``scan_*``, ``test_mode``
========= ====== ======= ===================================================

Samples, coefficients and channels face the top's horizontal channel, and
control, BIST and scan face its vertical channel. ``core_clk`` is fixed on
the north edge 2.16 um from the corner, so the top's clock tree reaches the
four copies at one point. A 40 um edge holds 833 M5 tracks, so the north
pins use about one track in eight.

Routing and power
~~~~~~~~~~~~~~~~~

Signals route on M2 to M6. The power grid has M1 and M2 rails on every row
boundary, M5 straps of 0.312 um and M6 straps of 0.288 um, both in pairs
every 5.4 um. The M6 straps are the block's supply pins, which the top's M7
straps cross. The memories' M4 supply stripes join the M5 straps that cross
them.

The slice's share of the IR budget is 0.3%, and it is fed over its M6
straps, so all of its drop lies below M6. Each memory draws about 4.7 mW in
the workload, which reaches it through the V5 cuts of the M5 straps over
it, along those straps and through the V4 cuts onto its own stripes. With
the kit's 0.12 um straps the 128x64 memory dropped 2.73 mV (0.39%); at
0.312 um every crossing takes five cuts instead of two and the strap's
resistance falls to less than half. The width 0.216 um served as well, but
the kit's via rule for that width draws an M4 pad as high as a memory's
supply stripe (0.096 um), which the deck forbids. The worst drop is now
0.263% on VDD and 0.217% on VSS, at the root clock buffer in the
north-east corner of the core, which only the rails reach from the last M5
strap (run ``slice-ir-1``).

Taps
~~~~

A tap cell stands every 25 um in each row and at both ends of every row
piece, inside the kit's 30 um rule.

Scan
~~~~

The slice has 12 chains, identical in all four copies, since the block is
hardened once. After a first global placement the scan flip-flops are
ordered along a serpentine of horizontal bands and cut into 12 runs of
equal length (630 or 631 flops). The band height that gives the least chain
wire is

.. math::

   h = \sqrt{\frac{3 (A_\mathrm{core} + W^2)}{n}}

for *n* flops over a core of width *W*, about 3.4 um here. The slice has one
clock tree, so its chains need no lockup latch. Chains invert at every flop,
since SDFH has only a QN output, and each scan output is driven by a buffer
of its own.

Top
---

Outline
~~~~~~~

The top is two slices high, with a channel between the two rows of slices,
the south strip and a 5 um margin, and 1.4 times as wide. With a channel of
*c* um between the rows and a south strip of *t* um:

.. math::

   H = 2 s + c + t + 5\ \mathrm{um}, \qquad W = 1.4\, H

The plan's channels were 8 um, with a 24 um south strip (H = 2 s + 37 um).
At 8 um the first global route of the top overflowed on 11,857 gcell edges,
up to 170% of capacity at the crossing of the channels, where all four pin
corners open. The channels were widened to 10 um, which the die's targets
allowed, and global placement is kept out of them with soft blockages; the
overflow then fell to none (run ``top-place-3``). With s = 124.74 um that
gives H = 288.90 um and W = 404.46 um, the die of every release.

The channels are at most 10 um between the rows and between the columns.
A mirrored slice moves up to the next track so that its pins stay on the
top's M4 and M5 tracks. With c = 10 um that put the upper slices 10.032 um
above the lower ones, so c is set one M4 track short, 9.984 um, and the
upper slices sit 0.048 um below the place that release 1.0 gave them. With
t = 24 um the die is unchanged. The channel between the rows is the only
east-west path through the middle of the die, since the slices obstruct M1
to M6 and M8 carries no signal. Besides the slices' outputs to the
crossbar and the window's data to slices 2 and 3, it carries the window
memories' read data east to the BIST and the host port (239 of the 492
nets that cross it at x 195 um in run ``top-route-16``), and the pin
corners open into it, so its crossing is the tightest place of the top's
global route.

============================ ============================================
Region                       Extent
============================ ============================================
South strip                  y 0 to 24 um: ring node, registers, TAP,
                             BIST status, reset synchronizers, scan ports
West column                  x 0 to 32 um: window memories (3 x 42 um
                             stacked, MY), input and coefficient registers
Slices                       from x 32: 2 x 2, lower row from y 24,
                             upper row from y 158.724; 9.984 um between
                             the columns and between the rows;
                             R0 south-west, MX north-west, MY south-east,
                             R180 north-east
East region                  from x 2 s + 42 um to W: 113.0 um wide
PLL keep-out                 40 x 40 um at the north-east corner
============================ ============================================

A mirrored slice moves by up to one track so that its pins stay on the
top's M4 and M5 tracks. The window column is centred on the horizontal
channel, which carries the coefficients to all four slices.

The east region holds two rows of four 256x128 memories (16.72 x 84 um)
under the keep-out: polarization A's weights and the upper sideband's
accumulators in the upper row, B's weights and the lower sideband's in the
lower row. Their pins face east, each with a channel, and the row steps by
27.0 um, five strap pitches, so a row needs 3 x 27.0 + 16.72 + 10 = 107.7 um
of the 113.0 um. The region is so narrow that the top's M5 straps are set by
these rows rather than by the window column, which moves east off the core
edge instead when it must. The two rows need 2 x 84 um of height below the
keep-out, which leaves 64 um above the south strip for the output logic.

The keep-out is kept by three means: no row reaches into it (rows stop on a
pair of rows and a site below and west of it, 0.5 um short of its edges),
every routing layer has an obstruction over it, and no bump lies over it.

Power and bumps
~~~~~~~~~~~~~~~

Bumps sit on a 50 um grid centred on the die, VDD and VSS alternating like
a checkerboard, so each rail's nearest bumps are 71 um apart. The die holds
8 x 5 sites, of which the one next to the keep-out is left out: 20 VDD and
19 VSS bumps. A bump feeds the M9 strap of its own net under its 16 um pad,
and that piece of strap is the top's supply pin there.

The top draws about 270 mW in the workload, 2.3 W/mm2, of which the four
slices take 189 mW, so each bump carries about 19 mA. The grid is sized
for that from the top down:

===== ====================================== =================================
Layer Straps                                 Use
===== ====================================== =================================
M9    2 um (the widest the deck allows), a   bumps; a pair centred on every
      VDD and a VSS strap every 6.25 um      bump column
M8    2 um (the layer's widest), a pair      a pair centred on every bump row
      every 6.25 um
M7    0.544 um, a pair every 10.8 um, and    crosses the slices' M6 pins;
      every 2.7 um over the slices           signals use M7 between slices
M6    0.288 um, a pair every 5.4 um          the top's own cells
M5    0.12 um, a pair every 5.4 um           the top's own cells and memories
===== ====================================== =================================

M8 and M9 carry no signal, so they are nearly solid. The dense M7 over the
slices is there because sign-off feeds each slice's current in at the middle
of its M6 pins, from where it must reach M7 within a few microns; the top's
signals use M7 over a slice hardly at all (0.1% of its tracks in
``top-route-7``).

Sign-off takes the bumps as feed points. The power grid stage writes the
strap pieces under every pad to ``reports/bump_feeds.tsv``, and
``scripts/bump_sources.py`` turns them into the ``[power]`` sources of the
top's sign-off configuration. Sign-off widens each point to a square of the
strap's width, so the points keep half that width in from the pad's edges,
2 um apart along each strap under the pad. The script's ``--check`` fails when the
configuration no longer holds the bumps of the last grid.

Clock trees
~~~~~~~~~~~

The core_clk tree reaches the four slices' clock pins at the crossing of the
channels, and every register and memory of the top. A slice counts with the
latency inside it, which its timing views give (260 to 290 ps at the slow
corner), so the tree balances the top's registers against the slices' own.
In scan capture ``scan_en`` is timed, which makes every core_clk register of
the top a port register, so the whole tree must stay within 5% of the period
(44 ps) of its mean arrival. In run ``top-route-14`` the top's registers
lay within 21 ps of their mean of 438 ps at the slow corner (sign-off's
clocks check in capture). Read flat, with each slice's own tree, the
slices' registers lie at most 33.1 ps from the top's mean, and the whole
core_clk tree has 45.5 ps of skew, 44.7 ps of it across the slice boundary
(release run, ``runs/release-1.rst``). The tree is balanced on the
placement's estimate, which puts the long paths to the top's registers
later than extraction does and the short path to the slices about right,
so the gap between the two varies from run to run.

In shift ``core_clk`` and ``ring_clk`` come from one tester clock, in phase,
so the ring node must be clocked with the core. Its own tree reaches a small
area and comes out about 200 ps shorter. The route stage puts BUFx4 buffers
at the root of ring_clk, one at a time on global routes, until the mean
arrivals of the two clocks' registers meet. Global routes put the long
core_clk tree some 65 ps later than extraction does, so the eco stage takes
buffers out again, or adds some, on extracted wires. In ``top-route-14`` the
route stage set eleven buffers and the eco stage took two out, which left
the ring_clk registers 8 ps before the core_clk registers by the eco
stage's own extraction (457 and 465 ps). The last repairs then mend hold in ``shift`` as well as in
the flow's own mode, since the flow's mode takes the paths between the two
clocks as crossings. ``tck`` keeps a tree of its own, since it is
asynchronous in every mode.

Scan
~~~~

Each of the 48 top chains is one slice chain followed by a run of the top's
scan flops: chain *k* continues chain *k* mod 12 of slice *k* / 12. The
top's runs are cut so that every chain, slice part included, is as long as
the others to one flop (736 in ``top-route-14``). A lockup latch starts every run, where
the chain leaves the slice's clock tree, and another sits where a run passes
from ``core_clk`` to ``ring_clk`` flops (49 in all). The TAP's flops, which
``tck`` clocks, and the reset synchronizers stay plain (75 flops in
``release-1``: 67 on ``tck`` and 8 in two reset synchronizers, all at the
top), and no run ends on a synchronizer's first stage.

What was run
------------

Both levels have been through every stage to GDS and through a whole
sign-off run each, in the release run of ``runs/release-1.rst``: the slice
of ``slice-ir-2`` and the top of ``top-route-14`` gave SIGNOFF PASS, the
top with 1.47% of drop on VDD and 1.54% on VSS, the deck on 238 of its
1,189 windows, and LVS clean on the M8/M9 grid. The drop in scan shift has
not been computed, since shift is the lighter load (run ``scan-power-1``).
