correlation-3: the flow's slack against sign-off's on release 2.1's top
=======================================================================

``make -j 3 timing-correlation NUM_CORES=3`` ran in the build of
``spin-22`` (commit e17dbd6's layout, the one that ``release-23`` rebuilt),
against that run's whole sign-off of the top (``build/signoff/dbe_top``).
The method is that of ``correlation-1`` and ``correlation-2``: one layout
session per mode and corner on the top's eco database with sign-off's
parasitics, compared endpoint by endpoint; the difference is flow minus
sign-off, so a negative figure means the flow reads the path worse. The
target exits 2, since port paths differ by more than 3 ps.

200 worst setup and hold endpoints of each mode and corner, as the script
printed them (ps):

======== ====== ===== ========= ======== ========== ======= =========
Mode     Corner Check Sign-off  Compared Worst      Mean    Over 3 ps
======== ====== ===== ========= ======== ========== ======= =========
func     SS     setup 0.00      201      -7.47      -0.47   10
func     SS     hold  30.81     202      -0.20      +0.02   0
func     FF     setup 129.27    202      -26.65     -5.46   128
func     FF     hold  12.03     200      -0.05      +0.00   0
shift    SS     setup 4468.38   241      -64.64     -13.62  158
shift    SS     hold  30.81     201      -0.20      +0.02   0
shift    FF     setup 4684.87   225      -37.74     -6.08   138
shift    FF     hold  12.03     200      -0.05      +0.00   0
capture  SS     setup 0.00      201      -7.47      -0.47   10
======== ====== ===== ========= ======== ========== ======= =========

mbist reads as func, and capture at FF and in hold as func.

By kind of path over the worst endpoints of all rows, sorted with the
chain table of this layout (``doc/scan_chains.csv``), which names the
lockup latch ahead of each flop:

============================================= ============ ===========================
Kind                                          Over 3 ps    Largest difference
============================================= ============ ===========================
Registers and memories                        0 of 2,143   -0.20 ps
Lockup latches and the scan inputs after them 377 of 394   -7.66 ps (flow pessimistic)
Ports                                         333 of 745   -64.64 ps (flow pessimistic)
============================================= ============ ===========================

Hold agrees within 0.20 ps on every compared endpoint. Of all port paths
that both timers see, 3,128 differ by more than 3 ps, every one read worse
by the flow, by up to 64.64 ps (shift, SS, setup).

Against ``correlation-2`` (release 2.0's layout) the register and memory
paths stay within a quarter of a picosecond; the lockup latch gap fell
from 10.87 to 7.66 ps and the output port gap from 73.98 to 64.64 ps. The
causes are unchanged: the layout tool's smaller reconvergence credit
between unlike clock edges, and its reading of an output delay's reference
pin as a capture clock. No new attempt was made to close them, and
``signoff/pending`` keeps ``flow:correlation``.
