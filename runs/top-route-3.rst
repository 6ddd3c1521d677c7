top-route-3: the top on the new slice, first timed by sign-off
==============================================================

The top rebuilt from its floorplan on the slice views of ``slice-ir-1``,
with the new ``eco`` stage after routing, and then timed by ``signoff run
signoff/dbe_top.toml --only slack,electrical,clocks``. The RTL was the
working tree on commit ``33d78a2`` with the top datapath changes then under
way. It is the first top whose hand-off went through sign-off's timer.

Results
-------

================================ ==================================
Figure                           Value
================================ ==================================
Setup WNS (layout tool, slow)    0.0 ps, TNS 0
Hold WNS (layout tool, fast)     +11.2 ps after the ECO (+9.3 before)
Router violations, antennas      0, 0
Global route at placement        0 overflow, 121% at (294, 154) um
Utilization                      71.3% (macros included)
SLVT share                       0% of 34,544 cells
Sign-off slack                   78 of 84 items
Sign-off electrical              24 of 25 items
Sign-off clocks                  44 of 44 items
================================ ==================================

From the sign-off report::

    port_skew/capture/SS/core_clk: 0.0090889 ns (at most 0.04444), ... mean 0.4336; 0 of 4609 port registers over
    fail hold/shift/SS: -0.13625 ns (at least 0), u_ring_node.host_req$_DFFE_PP_/QN to
         u_host_bridge.u_req_sync.stage1$_DFF_P_/D; 56 of 11612 endpoints miss, by 4.572 ns in all
    fail output_hold/shift/SS: -0.037223 ns (at least 0), u_ring_node.rx_message[3]$_DFFE_PP_/QN to scan_out[45]
    fail port_buffers: 2 ports meet logic with no buffer or pad between: core_rst_n, ring_rst_n

The same hold misses stand at TT (-109 ps) and FF (-95 ps). Setup passed in
every mode and corner. The slack figure of 0 ps at the slow corner belongs
to slice scan outputs into lockup latches, which borrow; the worst path into
a flip-flop has +12.2 ps (a window memory read into ``host_rdata``).

Diagnosis
---------

The clock tree is sound for the functional modes. Every core_clk register
of the top lies within 9 ps of the mean arrival (434 ps at SS), and the
slices' clock pins are reached at 194 ps (203 ps in the path reports, with
the late derate), so with the 248 ps inside a slice its registers are
clocked at about 441 ps, 8 ps after the top's.

The misses are all in ``shift``, where ``core_clk`` and ``ring_clk`` are one
tester clock, in phase. The ring_clk tree serves the ring node alone and
reaches its registers at 250 ps, about 200 ps before the core's, so every
path from the ring node into the core (the request, command and write data
that the host bridge samples) fails hold there, and the chains that end in
ring node registers fail output hold at ``scan_out``. The flow times only
its own mode, which takes these paths as crossings with no hold check, so
neither the tree nor hold repair saw them.

The two reset ports feed their synchronizers and the test bypass straight
from the port.

Fix
---

Three changes followed, the first two in ``top-route-4`` and the third in
``top-route-5``:

* ``ring_clk`` gets buffers at its root until its registers' mean arrival
  meets that of the core_clk registers.
* ``core_rst_n`` and ``ring_rst_n`` get a buffer each at placement, kept
  through the repairs.
* From the route stage on, hold is repaired in ``shift`` as well as in the
  flow's own mode.

Also found here: the GDS merge had streamed the slice as an empty cell,
since KLayout takes relative LEF and GDS paths from the DEF's folder. The
merge now names every file by its full path, fails on a missing one and
fails when a cell that one of the given layouts holds stays empty; it was
seen to fail on a top DEF read without the slice's LEF.

What was not run
----------------

No IR run, DRC or LVS of the top, and no flat timing across the slices.
