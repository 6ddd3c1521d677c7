Trial synthesis and the choice of TAPS
======================================

The plan sets ``TAPS`` after the first synthesis, within 3 to 5, to bring the
slice nearest its estimate of 24,000 cells. We synthesized the whole slice
three times from commit 0c93775, changing only ``TAPS`` in the package, with
the flow's synthesis script (registers kept, RVT and LVT, slow corner,
888.8 ps, two threads). The runs are under ``build/taps/`` and are not kept.

====== ======= ============ ============== ===========================
TAPS   Cells   Flip-flops   Area (um2)     Worst slack, estimate (ps)
====== ======= ============ ============== ===========================
3      27,948  7,570        7,139          -66
4      28,271  7,692        7,210          -83
5      29,243  7,905        7,353          -65
====== ======= ============ ============== ===========================

``TAPS`` = 3 is nearest to 24,000, so the package now sets it to 3. The macro
count becomes 32 + 3 = 35. All three counts are well above the estimate
because the FFT alone takes about 18,000 cells (4,572 of its flip-flops are
the delay lines of stages 3 to 9), and the limits' ceiling of 48,000 cells
leaves room. A tap less costs channel isolation of the filter, which is the
trade the plan accepts for this rule.

The slack estimates are before any layout work; the long paths are handled
in the RTL and at placement.
