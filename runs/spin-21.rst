spin-21: released revision 2.0 against revision 1.1
===================================================

The layout of release 2.0: the top synthesized from ``rtl/`` and laid out
by the flow alone, with release 1.0's pins and the 20.8 um channel between
the slice rows (``top-route-16``), and the routed repair timed on
sign-off's parasitics only. The slices are release 1.0's (final netlist
8957745fbca2f5b4, same DEF and GDS). Whole sign-off runs with ``--record``
of both levels ran at commit 259a55e's record, on the layout built at
07a503c; the release run ``release-21`` rebuilt it from an empty build
folder::

    SIGNOFF PASS dbe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

(``lock`` had nothing to compare in that working clone; the release run
compares it.) Revision 1.1's figures are those of ``spin-20`` (the rebuild
of ``eco1-1`` at ba13e2a and ``release-11``); the middle column is the
first layout of 2.0 (commit 92507f8, moved pins, not released).

Figures
-------

=============================== ================= ================= =================
Figure                          1.1 (ECO on 1.0)  2.0, 92507f8      2.0, released
=============================== ================= ================= =================
Pins as release 1.0             301 of 301        30 of 301         301 of 301
Synthesized cells (sign-off)    27,704            27,614            27,614
Sign-off cell area              5,135.5 um2       5,117.2 um2       5,132.1 um2
Wire length                     551,444 um        559,378 um        548,905 um
Eco stage (1.1: of 1.0)         17.5 min, 48      1.5 min, 1 round  2 min, 1 round
                                rounds
Setup, worst                    0.00 ps (latch)   0.00 ps (latch)   13.83 ps (port
                                                                    to a slice pin)
Setup at top registers, SS      6.29 ps           10.69 ps          14.88 ps
Hold, worst                     4.61 ps (shift,   11.65 ps (FF)     10.28 ps (FF)
                                FF)
Static IR drop, VDD / VSS       1.47% / 1.54%     1.48% / 1.29%     1.46% / 1.38%
Power, workload                 268.99 mW         271.76 mW         271.32 mW
DRC                             no judged marker, no judged marker, no judged marker,
                                238 of 1,189      238 of 1,189      238 of 1,189
                                windows           windows           windows
Router violations left          0                 0                 0
=============================== ================= ================= =================

Slack by mode and corner (sign-off, ps). "Top registers" is the worst
setup at an edge-triggered register of the top, with lockup latches and
the slices' pins left out. In the released layout no lockup latch borrows
any more, so the worst setup of every mode is a real margin: capture at SS
reads 13.83 ps from ``scan_en`` to ``u_slice0/scan_en``, the others equal
the top registers' figure.

============== ============ ============ ========= =========
Mode, corner   Top regs,    Top regs,    Hold, 1.1 Hold, 2.0
               setup, 1.1   setup, 2.0
============== ============ ============ ========= =========
func SS        6.29         14.88        25.78     31.13
func TT        118.43       157.73       15.92     18.66
func FF        177.37       208.50       7.42      10.28
mbist          as func      as func      as func   as func
capture        as func      as func      as func   as func
shift SS       4,562.49     4,570.76     25.78     31.13
shift TT       4,674.63     4,685.29     15.92     18.66
shift FF       4,733.57     4,752.86     4.61      10.28
============== ============ ============ ========= =========

The worst top register path at SS is inside the upper sideband's
accumulator (``square_0_q[11]`` to ``u_square_0.cross_q[15]``); at TT and FF
it is ``flag_frame_in`` to its register.

Flat timing of both levels (own check, same layout): setup 14.43 ps
(capture at SS), hold 8.97 ps (inside a slice, func at FF), every one of
the 8 modes and corners met. Read flat, the ``core_clk`` tree has 35.3 ps of
skew at the slow corner, and the slices' registers lie at most 22.3 ps from
the top's mean (limit 44.4 ps).

What the spin gained
--------------------

* Setup: 14.9 ps at the top's registers at SS against 6.3 ps, and no
  lockup latch at zero, with no uncertainty beyond the constraints'.
* Hold: 10.3 ps worst against 4.6 ps, shift at FF among it.
* The eco stage takes 2 minutes instead of 17.5, and the router leaves no
  violation.
* Static drop: 1.46% on VDD and 1.38% on VSS, both at or under release
  1.0's.
* Wire: 2,500 um less than 1.1 and 10,500 um less than the first layout of
  2.0, with the pins where the chip expects them.

What it cost: 2.3 mW more workload power than release 1.0's 268.99 mW
measure (2.0 mW of it the slices' own new figure, ``power-2``), and a new
placement and chain order, so every timing view and the scan chain table
are new. The lower slices sit 10.8 um further south inside the same die;
nothing at the top's pins or bumps moved.
