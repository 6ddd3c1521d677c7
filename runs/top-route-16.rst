top-route-16: revision 2.0's top with release 1.0's pins, closed
================================================================

``top-route-15`` left revision 2.0's top with release 1.0's pins 17.3 ps
short of setup at SS after the eco stage. This record follows that miss to
its cause, on the routed databases of the working build, and the two
layouts that came after. Every layout here was built by ``make`` from the
committed source named in its column, floorplan to eco stage, 8 threads
(the 10 um layout at 4, whose eco stage's first round gave the same
figures at 8).

Where the 17.3 ps came from
---------------------------

The route stage's own database, timed on sign-off's parasitics (the
project's OpenROAD extraction, every mode that the eco stage reads), met
register setup by +30.01 ps at SS with no pin over a slew, load or fanout
limit; hold was +10.66 ps in the flow's mode and -6.32 ps in ``shift``.
The first thing that the eco stage does is set the ring_clk delay on
extracted wires: one of nine delay buffers came out, and the router ran
again. After that one-net change, sign-off's parasitics read -121.40 ps,
-21.65 ps of hold and 12 pins over a limit. The router had started from the
route stage's 51 leftover violations, all in the channel between the slice
rows at x 250 to 290 um, and its rip-up passes rerouted long nets through
that channel: ``net6839`` (window memory 0's ``rd_out[28]`` on its way to
the BIST) went from 127.8 um to 383.2 um, 255 um of it on M7, with a slew
of 733 ps; ``net6398`` from 119.3 um to 363.8 um. The layout tool's own
routed repair then won most of that back, but not all: -17.3 ps.

With the layout tool's routed repair replaced by rounds on sign-off's
parasitics alone (commit 19c3a86), the same database read the same -121.40
ps at round 0, and the tool's ``repair_design``, whose neighbour cures that
commit had left on, buffered 717 nets with 802 buffers; round 1 read
-274.49 ps. The run was stopped there, and the cures are off again
(b7700d5).

The channel between the slice rows
----------------------------------

The router's violations sat where placement's global route had already
overflowed: 402 gcell edges short of tracks on M2 (119), M4 (110) and M6
(173), up to 166% of capacity near (193.8, 158.5) um. Release 1.0 (same
pins, 1.0's netlist) and the 92507f8 layout of 2.0 (moved pins) routed
without a violation; the 92507f8 placement's global route had no overflow
and 138% at its tightest point (release 1.0's placement stage did not
report its congestion). The traffic is about the same in all three: at
x 195 um the channel carries 470 nets in release 1.0, 501 in 92507f8 and
492 here. Of the 492, 239 are the window memories' read data, buffered
all the way east to the BIST's read word and the host port's read
registers; 65 are slices 0 and 1's outputs to the crossbar, 48 the window's
data to the slices. The channel is the only east-west path through the
middle of the die: the slices obstruct M1 to M6, and the horizontal layers
above them (M8) carry no signal. The channel was 10 um; the south strip
below the lower slices was 24 um and held 379 cells.

============================== =============== ============== ==============
Figure                         10 um (19c3a86) 16 um (trial)  20.8 um
                                                              (8d1e0e9)
============================== =============== ============== ==============
South strip                    24 um           18 um          13.2 um
Lower slices' y                24.000 um       18.000 um      13.200 um
Placement's global route,      402             0              0
overflowing gcell edges
Tightest point                 166%            120%           122%
Wire length, global route      659,561 um      632,888 um     627,837 um
Router violations, route stage 51              27             0
Router violations, eco stage   23 (stopped)    24             0
Register setup, SS, sign-off's -121.40 ps      +37.15 ps      +13.39 ps
parasitics, eco round 0
After the last round           -274.49 ps      +37.15 ps      +13.39 ps
Hold after the last round      (stopped)       +10.33 ps      +10.28 ps
Pins over a limit, last round  25              0              0
============================== =============== ============== ==============

The 16 um trial moved the lower slices by 6 um, which is not a whole pitch
of the top's M6 straps (5.4 um): all 27 of its router violations lay at
the lower slices' north edge (y 142.85 um, x near 119, 124, 200 and 205
um), against supply wires on M4 to M6, and the eco stage left 24 of them.
Its setup was better than that of the final layout; it was not taken
because a layout with router violations left is not one to sign off.

The final layout moves the lower slices by 10.8 um: two M6 strap pitches,
40 rows and 225 M4 tracks, so they meet the top's straps, rows and tracks
as in release 1.0. The die (404.460 x 288.900 um), the upper slices, the
east rows and all 301 signal pins stay where release 1.0 put them; the
window column, centred on the channel, moves 5.4 um south. The eco stage
set the ring_clk delay (12 of 13 buffers kept; ring_clk registers 562.9
ps, core_clk registers 546.2 ps at SS), found setup and every limit met
and hold at -24.31 ps (``shift``), and one round of hold repair (427
buffers) met it. Floorplan to the eco stage took 3.5 minutes, the eco
stage 2.

Sign-off of the final layout
----------------------------

(filled in below from the whole sign-off run with ``--record``)
