top-ir-1: the top's grid rebuilt for its share of the IR drop
=============================================================

The first IR run of the top, ``signoff run signoff/dbe_top.toml --only
power,ir`` on ``top-route-8``, fed each rail at its bumps (the ``[power]``
sources, points on the M9 strap under each 16 um pad) and failed by three
times the top's 2.1% share::

    PASS  power        5 of 5 items passed
            note: each dbe_slice counts with the 47.2 mW of its own run
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 6.638 % (at most 2.1), 46.5 mV at u_slice1 (94.386, 221.055)
            fail drop/VSS: 6.3244 % (at most 2.1), 44.3 mV at u_slice1 (94.386, 221.439)
    figures: power_mw=268.2

The grid was the plan's first choice: M8 and M9 straps of 1.6 um in pairs
every 25 um, M7 straps of 0.544 um in pairs every 10.8 um. Run
``top-route-9`` rebuilt it from the power grid stage, and ``top-ir-1`` is
the IR run on that layout. The RTL was that of commit ``9dd686f``. Sign-off's
slack, electrical and clock checks passed on it in every mode and corner.

A first try at the run failed before the drop was solved: the workload runs
``ring_clk`` at 1 ns during its bulk loads, which sign-off refuses as
faster than the 5 ns it signs off. The top's configuration now passes the
run ``+bulk_ring_ns=5.0``, and ``+limit_us=6000`` since the run then takes
2,497 us against its watchdog of 1,300.

Cause
-----

The top draws 268 mW, 2.3 W/mm2, of which the slices take 189 mW, so each
of the 20 VDD bumps carries about 19 mA. A 1.6 um strap of M9 or M8 has 0.25
ohm per micron, and each rail's bumps are 71 um apart, so the upper grid
alone lost over 10 mV. The worst points were the middles of the slices,
because sign-off feeds a slice's current in at the middle of its M6 pins:
in the failing run the V6 vias over the middle of ``u_slice1`` carried up
to 1.8 mA each, and from there the current ran along the few M7 straps
that cross that spot. The top's own cells lost 10 to 22 mV, most at the
north and south edges and along the horizontal channel.

We solved the same grid in OpenROAD with sign-off's instance powers, sheet
resistances and feed points, after regenerating it with each trial's
straps (the base case gave 46.9 mV against sign-off's 46.5):

=== ================================================ ========== ==========
Try Straps                                           Slices     Cells
=== ================================================ ========== ==========
--  as built                                         46.9 mV    37.8 mV
A   M9 10 um pairs every 25 um, M8 2 um pairs        17.3 mV    7.4 mV
    every 6.25 um
G   as A, M8 pairs every 12.5 um                     18.3 mV    10.7 mV
B   as A, M7 pairs every 5.4 um everywhere           12.2 mV    6.6 mV
C   as A, M7 pairs every 5.4 um over the slices      12.6 mV    7.4 mV
E   as A, M7 pairs every 2.7 um over the slices      8.2 mV     7.4 mV
=== ================================================ ========== ==========

Fix
---

M8 and M9 carry no signal at the top, so they are now nearly solid (try A):
M9 straps of 10 um and M8 straps of 2 um, the widest that M8 allows, with
an M8 and an M9 pair still centred on every bump row and column. (The M9
straps were later cut to 2 um in pairs every 6.25 um, see below.) Over the
slices the M7 straps come every 2.7 um (try E), from a grid of their own
over each slice. The top's signals use M7 over a slice hardly at all (822
um of wire against 970,000 um of track in ``top-route-7``), while denser M7
everywhere would take tracks from the channels, where global routing is
fullest.

Results
-------

============================ ================ ================ ================
Figure                       top-route-8      top-route-9      top-route-9,
                                                               points inset
============================ ================ ================ ================
Feed points, VDD and VSS     160, 152         160, 152         80, 76
VDD drop                     6.64% (46.5 mV)  1.38% (9.69 mV)  1.43% (10.0 mV)
VSS drop                     6.32% (44.3 mV)  1.24% (8.66 mV)  1.33% (9.31 mV)
Worst place, VDD             u_slice1 middle  u_slice1 middle  u_slice1 middle
Worst place, VSS             u_slice1 middle  clock buffer     clock buffer
                                              at (395, 246)    at (395, 246)
Power in the workload        268.2 mW         268.2 mW         268.2 mW
Sign-off slack items         84 of 84         84 of 84         84 of 84
Sign-off setup / hold        0 / +2.3 ps      +2.8 / +11.3 ps  +2.8 / +11.3 ps
Router violations            0                0                0
============================ ================ ================ ================

Sign-off widens each feed point to a square of the strap's width. With 10
um straps the squares of the first points reached up to 4 um past the pad
along the strap, so the points were then pulled in by half a strap width
from the pad's edges, four to a bump, and the run repeated on the same
layout (the grid stage rebuilt with only its report changed, every figure
of the layout the same). Across the strap the squares still took its whole
width, 3.25 um more than the pad covers, which sign-off's way of reading a
point does not let us avoid; with the 2 um straps of ``top-route-11`` they
reach at most 0.8 um past the pad, on the straps that its edge crosses.

The run on ``top-route-10`` (the top rebuilt on the slice of
``slice-ir-2``), gave::

    drop/VDD: 1.4287 % (at most 2.1), 10 mV at u_slice1 (94.386, 221.055)
    drop/VSS: 1.4576 % (at most 2.1), 10.2 mV at clkbuf_leaf_222_core_clk (395.28, 245.16)
    figures: power_mw=268.13

Sign-off took the slices' power from their own run only while that run was
on the same slice GDS, and counted them at 0 mW once the slice was rebuilt.
The top's configuration therefore states the slice's 47.2 mW (``macro_mw``
under ``[power]``), and that figure must follow the slice's own power run.
The worst VSS point is a clock buffer beside the keep-out, where the bump
that the grid would have there is left out.

A run of sign-off's ``drc``, ``grid`` and ``routing`` checks on
``top-route-10`` then passed grid and routing, showed no M4.W.3 marker left
in the slices, and failed a rule that the technology LEF does not state::

    fail rule/M9.W.5: 31 of 'Max. width of M9 : 2000nm' at (370.98, 124.14) in dbe_top ...

So M9 now has the same straps as M8, a pair of 2 um straps every 6.25 um,
2 um being the widest that the deck allows on either layer. On the trial
grid of the table above this gave 8.4 mV on VDD against 8.2 mV with the 10
um straps. Sign-off on the rebuilt top, ``top-route-11``, with feed points
on the two or three VDD (or VSS) straps under each pad (480 and 456 in all)::

    drop/VDD: 1.4647 % (at most 2.1), 10.3 mV at u_slice1 (94.386, 221.055)
    drop/VSS: 1.5503 % (at most 2.1), 10.9 mV at clkbuf_leaf_222_core_clk (395.28, 245.16)
    figures: power_mw=268.14

On the same layout sign-off's ``drc`` found no marker in a rule that stock
blocks keep (238 of the die's 1,189 windows, as it samples them), and its
``grid``, ``routing``, ``slack`` (84 items), ``electrical`` and ``clocks``
(44 items) checks passed. Each of those runs failed only on a row of
``signoff/pending`` under which nothing fails any more.

The floorplan check then failed the keep-out on the wide M9 straps, which
end 1.9 um or more short of it. The check had taken a supply wire in the DEF
to run half its width past each end of its path, as a signal wire does;
OpenROAD and KLayout read it without that extension, and the merged GDS
has no M9 in the keep-out. The check now reads supply wires that way, and
it still fails on a copy of the DEF with one M9 strap carried 11 um into
the keep-out.

What was not run
----------------

No drop was computed in scan shift; run ``scan-power-1`` puts the top's
shift load at 102 mW against 268 mW streaming, so the streaming run is the
heavier load that the target names. The memories' power is only what their
views and the specification state, so the drop is an estimate. The deck saw
a fifth of the die, and LVS has not run on the new grid.
