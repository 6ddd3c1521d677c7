clock-report-1: the clock trees of the top read flat
=====================================================

Sign-off measures the clock tree of one level at a time. At the top it
counts only the top's own registers, and the slices stand in as their
Liberty views. ``scripts/clock_report.tcl`` (``make flat-clocks``) reads the
top with all four slices as netlists instead, and measures every flip-flop
of both levels together, in ``func`` with the clocks propagated, at the slow
corner (SS, maximum RC) and the fast corner (FF, minimum RC). A latency is
the midpoint of a pin's early and late arrival, which is how the port
budgets count it.

The main reading is of the top's final database of 19:55 (``final.def``
SHA-256 ``c81d4577…``, the one that sign-off's power and IR run was made
on) with the slice of ``slice-ir-1`` (``final.def`` ``86858265…``), which
that top was placed against. Both were copied to ``build/flat/frozen-3`` and
extracted again as ``flat-timing-1`` describes. The same script also read
``top-route-7`` (``c84d0a8c…``), for comparison.

Results
-------

``core_clk`` latency from the clock port, ps, top of 19:55:

=========================================== ====== ====== ====== ====== ======
Group (flip-flops)                          Count  Min    Mean   Max    Skew
=========================================== ====== ====== ====== ====== ======
Slow: every flip-flop, flat                 34,893 388.40 430.46 438.22 49.82
Slow: the top's own                          4,613 388.40 408.00 428.29 39.89
Slow: the top's, facing the slices             225 397.71 410.49 428.10 30.39
Slow: the slices' own                       30,280 427.21 433.88 438.22 11.02
Slow: the slices', facing the top              520 429.18 432.21 435.94  6.76
Slow: one slice, from its clock pin          7,570 237.98 244.49 248.66 10.69
Fast: every flip-flop, flat                 34,893 218.85 253.46 261.97 43.12
Fast: the top's own                          4,613 218.85 234.52 247.84 28.99
Fast: the top's, facing the slices             225 224.88 237.38 247.84 22.96
Fast: the slices' own                       30,280 248.13 256.34 261.97 13.84
Fast: the slices', facing the top              520 250.03 252.87 259.17  9.15
Fast: one slice, from its clock pin          7,570 129.57 137.61 143.05 13.49
=========================================== ====== ====== ====== ====== ======

The four slice clock pins are reached within 0.26 ps of each other (189.4
ps at the slow corner and 118.8 ps at the fast one, taken at the input of
the first cell inside each slice), so the four copies differ only by that.
From its pin a slice reaches its flip-flops in 244.5 ps on average at the
slow corner, close to the 248 ps that the slice's own sign-off run gives
from its port. ``ring_clk``
spans 415.17 to 426.09 ps and ``tck`` 232.90 to 240.48 ps at the slow
corner. The memories are counted apart: the top's eleven at 398.71 to
420.56 ps and the slices' 24 at 431.20 to 435.55 ps.

Every one-cycle hop across a slice boundary launches on one side of these
two groups and captures on the other. The top's registers that face the
slices and the slice registers that face the top spread over 38.24 ps at
the slow corner and 34.30 ps at the fast one, and the slice side is
clocked 21.7 ps (slow) and 15.5 ps (fast) later on average::

    core_clk spread, top facing slices against slice registers facing top: 38.24 ps (means 410.49 and 432.21)
    core_clk spread, top facing slices against slice registers facing top: 34.30 ps (means 237.38 and 252.87)

The tree changed between the two databases. At the slow corner:

==================================== =============== ===============
Figure                               top-route-7     top of 19:55
==================================== =============== ===============
Top's flip-flops, mean               453.65 ps       408.00 ps
Slices' flip-flops, mean             463.44 ps       433.88 ps
Skew over every flip-flop            25.45 ps        49.82 ps
Skew over the top's flip-flops       25.45 ps        39.89 ps
Spread across the slice boundary     24.08 ps        38.24 ps
Slice side later by (means)          6.8 ps          21.7 ps
==================================== =============== ===============

The record of ``top-route-7`` estimated the slices' registers at 22 ps
after the top's, from sign-off's pin arrival (212 ps) and the slice's own
latency from its port (248 ps). Read flat, that database has them 9.8 ps
apart. Sign-off's arrival is taken at the pin of the slice's Liberty view
with its lumped clock load, while the flat reading has the slice's real
clock net and the parasitics of this run's own extraction, and the gap
between the two readings has not been traced further.

Cause and fix
-------------

The first reading, on the top of 18:56 (``b3295382…``), counted the
memories twice, since the register query returns them too, and gave
``tck`` a minimum of -9,682 ps: the TAP's falling-edge flip-flop is a
rising-edge cell behind an inverter, and the script took the wrong
transition at its pin. The script now leaves memories out of the register
groups and takes, for a register of the falling edge, the later of the two
transitions at its clock pin less half a period. The arrival at a slice's
clock pin was at first taken at the output of the slice's root buffer, 28
ps late at the slow corner, and is now taken at its input. That first
reading was also made on parasitics without via resistance, which put every
latency about 12 ps early (432.50 against 444.39 ps mean at the slow corner
on the same database).

What was not run
----------------

The specification gives no limit for the flat tree, so the report holds
these figures to nothing. Sign-off's own clock checks (slew, port skew)
were not repeated. Only ``func`` was read, since the trees are the same in
every mode. The memories' clock pins have typical views only. A newer top
database (``final.def`` of 20:26) appeared after the run and has not been
read.
