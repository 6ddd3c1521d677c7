spin-20: revision 2.0's top, built from its RTL, against revision 1.1
=====================================================================

Revision 2.0's top is synthesized from ``rtl/`` (release 1.1's ring node
and the revision marks) and laid out by the flow through every stage,
with no patch; the slices are release 1.0's. The layout was built in a
working build folder at commit 25d4126, and its whole sign-off ran with
``--record`` at commit 3744525, which changed only the top's sign-off
configuration (each slice counted at 47.7 mW). The release run,
``release-20``, rebuilt the same layout from an empty build folder.
Revision 1.1 is the netlist and layout of ``eco1-1`` and ``release-11``,
rebuilt from empty at commit ba13e2a with the same netlist
(10db41645dfa019f); its per-mode slacks come from a sign-off ``--only
slack`` run of that rebuild, its other figures from ``runs/signoff.csv``
of ``release-11``.

Whole sign-off of the record run::

    SIGNOFF PASS dbe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

(``record`` is not applicable in a run that writes the record.)

What changed in the flow
------------------------

Only the top's eco stage and the hooks it calls changed
(``runs/correlation-1.rst``): the routed stages time on sign-off's
parasitics, the repair uses the constraints' uncertainty with a setup aim
of 7 ps, and the router's cures for pins at risk from switching neighbours
are off. Synthesis, floorplan, power grid, placement, clock tree and
routing scripts are release 1.0's. The slice's eco stage found setup
16.97 ps and hold 7.83 ps on sign-off's parasitics at once and changed
nothing: its final netlist (8957745fbca2f5b4), DEF and GDS equal release
1.0's, and only its timing views, now written on sign-off's parasitics,
differ.

Figures
-------

=============================== ======================= =======================
Figure                          1.1 (ECO on 1.0)        2.0 (from RTL)
=============================== ======================= =======================
Synthesized cells (sign-off)    27,704                  27,614
Placed logic cells              33,585                  33,394
Top area at eco (1.1: of 1.0)   81,048 um2              81,031 um2
Sign-off cell area              5,135.5 um2             5,117.2 um2
Wire length                     551,444 um              559,378 um
Eco stage (1.1: of 1.0)         17.5 min, 48 rounds     1.5 min, 1 round
Setup, worst                    0.00 ps (latch)         0.00 ps (latch)
Setup at top registers, SS      6.29 ps                 10.69 ps
Hold, worst                     4.61 ps (shift, FF)     11.65 ps (FF)
Static IR drop, VDD / VSS       1.47% / 1.54%           1.48% / 1.29%
Power, workload                 268.99 mW               271.76 mW
DRC                             no judged marker,       no judged marker,
                                238 of 1,189 windows    238 of 1,189 windows
=============================== ======================= =======================

The eco stage figures of 1.1 are those of release 1.0's top, on which its
ECO was made; the revision's own ECO stage took two minutes. The power of
2.0 counts each slice at 47.7 mW against 47.2 mW before (2.0 mW of the
2.8 mW rise), since the slice's workload run, with memory models that now
power up with random bits, reads 47.7 mW on the same layout.

Slack by mode and corner (sign-off, ps). "Top registers" is the worst
setup at an edge-triggered register of the top, a lockup latch that
borrows and the slices' inner registers left out; the worst setup of
func, mbist and capture at SS is 0.00 ps at a borrowing lockup latch in
both.

============== ================ ================ ============= =============
Mode, corner   Top registers,   Top registers,   Hold, 1.1     Hold, 2.0
               setup, 1.1       setup, 2.0
============== ================ ================ ============= =============
func SS        6.29             10.69            25.78         31.29
func TT        118.43           124.61           15.92         19.95
func FF        177.37           186.36           7.42          11.65
mbist          as func          as func          as func       as func
capture        as func          as func          as func       as func
shift SS       4,562.49         4,521.79         25.78         31.29
shift TT       4,674.63         4,627.54         15.92         19.95
shift FF       4,733.57         4,692.69         4.61          11.65
============== ================ ================ ============= =============

The worst top register path is a flag input port to its register in both
(``flag_noise_in`` in 1.1, ``flag_frame_in`` in 2.0).

What the spin gained
--------------------

* Hold: the worst margin rose from 4.6 to 11.7 ps, shift at FF among it,
  since 2.0's eco stage meets hold on the parasitics sign-off uses.
* Setup at the top's registers: 10.7 ps at SS against 6.3 ps, with no
  uncertainty beyond the constraints'.
* The eco stage takes 1.5 minutes instead of 17.5, and adds 234 hold
  buffers where release 1.0's added 752 cells, most of them buffers
  against switching neighbours.
* The function of release 1.1 is in the RTL, so later changes start from
  the source (``revision-equiv-1``).

What it cost: 7,900 um more wire (1.4%) and a new placement and chain
order, so every timing view and the scan chain table are new. IR drop on
VDD is 0.01 points higher; on VSS it is 0.25 points lower.
