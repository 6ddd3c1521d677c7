correlation-2: the flow's slack against sign-off's on the released top
=====================================================================

``make -j 4 timing-correlation NUM_CORES=4`` ran in the build of
``release-22`` (commit f648d04, top final netlist 260c7ff4a135bdc3),
against that run's whole sign-off of the same layout
(``build/signoff/dbe_top``). The method is that of ``correlation-1``: one
layout session per mode and corner on the top's eco database, with
sign-off's parasitics, compared endpoint by endpoint with sign-off's
endpoint lists; the difference is flow minus sign-off, so a negative figure
means the flow reads the path worse. The target exits 2, since port paths
differ by more than 3 ps.

200 worst setup and hold endpoints of each mode and corner (the union of
both sides' 200, so 200 to 209 endpoints), as the script printed them (ps):

======== ====== ===== ========= ======== ========== ======= =========
Mode     Corner Check Sign-off  Compared Worst      Mean    Over 3 ps
======== ====== ===== ========= ======== ========== ======= =========
func     SS     setup 14.88     204      -6.84      -0.53   15
func     SS     hold  31.13     201      -0.11      +0.00   0
func     FF     setup 206.66    207      -21.26     -5.79   121
func     FF     hold  10.28     200      +0.13      +0.01   0
shift    SS     setup 4570.76   205      -73.98     -16.00  119
shift    SS     hold  31.13     201      -0.11      +0.00   0
shift    FF     setup 4752.86   209      -41.91     -8.75   123
shift    FF     hold  10.28     200      +0.13      +0.01   0
capture  SS     setup 13.83     204      -6.84      -0.53   15
======== ====== ===== ========= ======== ========== ======= =========

mbist reads as func, and capture at FF and in hold as func.

By kind of path over all rows of that table, sorted after the run with the
committed chain table (``doc/scan_chains.csv``), which names the lockup
latch ahead of each flop:

============================================= ============ ===========================
Kind                                          Over 3 ps    Largest difference
============================================= ============ ===========================
Registers and memories                        0 of 2,103   +0.23 ps
Lockup latches and the scan inputs after them 377 of 383   -10.87 ps (flow pessimistic)
Ports                                         273 of 765   -73.98 ps (flow pessimistic)
============================================= ============ ===========================

Hold agrees within 0.13 ps on every compared endpoint. Of the 107 flop
endpoints over 3 ps, every one is a scan input right after a lockup latch.

Every port path that both timers see: 25,346 in all modes, corners and
checks. The 22,170 that end in the block (from input ports) agree within
0.66 ps; of the 3,176 at output ports, 3,136 read more than 3 ps worse in
the flow, by up to 73.98 ps (shift, SS, setup).

Against ``correlation-1`` (revision 2.0's first layout, commit 25d4126):
the same two kinds of path miss the 3 ps goal for the same causes, the
layout tool's smaller reconvergence credit between unlike clock edges and
its reading of an output delay's reference pin as a capture clock. The
largest output port gap grew from 63.22 to 73.98 ps. This layout's clocks
arrive later (``core_clk`` mean 509.5 ps at SS against 441.2 ps), and the
gap is the reference pin's early-late spread less the credit, which would
account for it; the growth was not traced path by path.
Register and memory paths stay within 0.23 ps. No new attempt was made to
close the two gaps; ``signoff/pending`` keeps ``flow:correlation``. Both
gaps make the flow read worse than sign-off, so its repair can only do
more than sign-off needs there.
