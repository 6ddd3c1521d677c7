scan-power-1: scan shift power against the streaming workload
==============================================================

The IR target holds at 1.25 times the heavier of two loads, full-rate
streaming with calibration or scan shift. Sign-off measures only the first,
from the workload run of the testbench, and checks the drop at that power.
``scripts/scan_power.tcl`` (``make scan-power``) estimates the second at
each level and compares the two. It fails when shift is the heavier load,
since sign-off's IR check would then not cover the target, and when the
level's sign-off report or its power figure is missing.

The shift estimate is OpenSTA's ``report_power`` at the typical corner, the
corner of sign-off's power figure, in the constraints' ``shift`` mode
(``core_clk`` and ``ring_clk`` at 100 MHz, ``tck`` at 50 MHz, scan enable
held at 1). Every scan flip-flop and lockup latch output, and every
``scan_in`` port, is given activity 0.5 at the shift clock. Every other
input is held, and the memories' inputs are idle, while their clocks run.
OpenSTA carries the activity through the logic without glitches. To this we
add the power that the limits count for each memory (1.5 mW for a 256x64
or smaller, 2.5 mW for a 256x128), because sign-off adds the same to the
streaming figure.

The run read the same databases as ``flat-timing-1``: the slice of
``slice-ir-1`` alone, and the top of 19:55 (``final.def`` SHA-256
``c81d4577…``) flat with its four slices, each with parasitics extracted as
that record describes. The streaming figures are those of sign-off's run of
the slice that passed every check (``build/signoff-slice-2``) and of its
power and IR run of the top (``build/signoff-top-ir``). Both reports name
the very DEF that this run read.

Results
-------

=========================================== ============ ============
Figure                                      Slice        Top, flat
=========================================== ============ ============
Shift, Liberty, flip-flops                  1.51 mW      7.26 mW
Shift, Liberty, other logic                 3.66 mW      18.43 mW
Shift, Liberty, clock tree                  0.31 mW      1.61 mW
Shift, Liberty, memories idle               2.39 mW      13.93 mW
Shift, the four slices within it                         31.54 mW
Memories as the limits count them           9.00 mW      60.50 mW
Shift load                                  16.88 mW     101.74 mW
Streaming load (sign-off)                   47.20 mW     268.20 mW
Heavier                                     streaming    streaming
IR load, 1.25 times the heavier             58.99 mW     335.25 mW
=========================================== ============ ============

From the run::

    scan_power: dbe_slice shift 16.88 mW, streaming 47.20 mW, streaming is heavier
    scan_power: dbe_top shift 101.74 mW, streaming 268.20 mW, streaming is heavier

Streaming is the heavier load at both levels, by 2.8 times at the slice and
2.6 times at the top, so sign-off's IR check at the streaming power covers
the target as the plan shares it out (0.3% at the slice, 2.1% at the top).
Read flat, each slice draws 7.89 mW in shift, the same as the slice alone,
and the top's own logic 9.69 mW. The streaming figure of the top counts
each slice with the 47.2 mW of the slice's own run.

The shift load is an estimate, and likely above what a real pattern draws:
with every scan flip-flop at activity 0.5 the datapath's multipliers see
random operands in every shift cycle, and most of the logic power comes
from them.

Cause and fix
-------------

The first comparison took the memories' power from their Liberty views
alone, 7.88 mW at the slice against a streaming figure that includes the
limits' 1.5 mW for each memory. The memories' counted power is now added to
the shift load as well, which raised the slice's figure from 7.88 to 16.88
mW without changing the outcome.

The script was seen to fail once on a bad input, a sign-off report with no
power figure (``make flat-self-test``)::

    build/flat/self-test/report.json has no power_mw figure (shift power 16.88 mW)

What was not run
----------------

No simulation of a shift pattern was used: the activity is the assumed 0.5,
so the figure is not a measured one, and the glitch power of the datapath
in shift is not counted. The memories' power is what their views and the
limits state, so it is an estimate. No IR run was made at the shift load.
Sign-off's IR check of the top failed on the same database (6.64% on VDD
against 2.1%); that is the top's grid and not a question of which load is
heavier.
