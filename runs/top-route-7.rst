top-route-4 to 7: ring_clk balanced to core_clk, hold repaired in shift
=======================================================================

Runs ``top-route-4`` to ``top-route-7`` answered the misses of
``top-route-3``: hold in ``shift`` between the ring node and the core, output
hold at the scan outputs of the chains that end in the ring node, and the
two reset ports without a buffer. All four took the slice of ``slice-ir-1``
and the RTL of commit ``33d78a2`` with the top datapath changes then in the
working tree. Each was routed, repaired in the ``eco`` stage and merged to
GDS; sign-off's ``slack,electrical,clocks`` ran on 5 and 7.

What each run changed
---------------------

``top-route-4`` put buffers at the root of ``ring_clk`` right after the clock
tree, on the placement's estimate, until the mean arrival of its registers
met that of the core_clk registers (seven BUFx4), and gave ``core_rst_n``
and ``ring_rst_n`` a buffer each. Once routed and extracted the ring node
was clocked 34 ps after the core: the estimate had put the long core_clk
tree that much late.

``top-route-5`` timed the trees on global routes for the same step (eight
buffers) and, from the route stage on, repaired hold in ``shift`` as well as
in the flow's own mode, by a second mode with scenes at both corners.
Extracted, the ring node came 62 ps after the core, and the repairs padded
the core-to-ring paths for it. Sign-off passed all 84 slack items, all 25
electrical and all 44 clock items.

``top-route-6`` moved the step to the route stage, after global routing,
where the trees no longer change. The ring node still came 67 ps late once
extracted, and the shift hold repair on global routes put in 1,121 hold
buffers for it.

``top-route-7`` keeps the step in the route stage and trims it in the eco
stage on extracted wires: a buffer of the delay takes 35 ps there, so two
came out. Shift hold is repaired in the eco stage only, after the trim::

    before: core_clk 462.8, ring_clk 529.9, 8 delay buffers of 35.2 ps
    after: core_clk 462.8, ring_clk 462.7, 6 delay buffers

Results
-------

Slack and hold are sign-off's where it ran, else the layout tool's after the
eco stage. Arrivals are means over each clock's registers at the slow
corner, by the layout tool.

================================ ========== ========== ========== ==========
Figure                           route-4    route-5    route-6    route-7
================================ ========== ========== ========== ==========
Delay buffers on ring_clk        7          8          8          6
ring_clk after core_clk          +34 ps     +62 ps     +67 ps     0 ps
Setup WNS, layout tool           -2.1 ps    +2.0 ps    +24.5 ps   0.0 ps
Hold WNS, layout tool            +10.0 ps   +9.7 ps    +11.2 ps   +6.6 ps
Sign-off slack items             not run    84 of 84   not run    84 of 84
Sign-off hold, worst             not run    +9.7 ps    not run    +6.9 ps
Sign-off clocks, electrical      not run    pass       not run    pass
Router violations                0          0          0          0
================================ ========== ========== ========== ==========

From sign-off on ``top-route-7``::

    port_skew/capture/SS/core_clk: 0.015921 ns (at most 0.04444), ... mean 0.4379; 0 of 4609 port registers over
    port_skew/func/SS/ring_clk: 0.0014677 ns (at most 0.25), ... mean 0.4406; 0 of 18 port registers over
    hold/shift/SS: 0.02614 ns (at least 0), u_host_bridge.host_ack$_DFFE_PP_/QN to u_ring_node.u_ack_sync.stage1$_DFF_P_/D
    hold/shift/FF: 0.006903 ns (at least 0), u_ring_node.host_wdata[5]$_DFFE_PP_/QN to u_host_bridge.access_wdata[5]$_DFFE_PP_/D

Sign-off's worst setup figure is 0 ps in every run: a slice scan output
into the lockup latch that starts the top's part of its chain, which
borrows from the latch as much as it needs. The worst path into a
flip-flop had +12 ps in ``top-route-3``.

The slices' clock pins are reached at 202 ps and the top's registers at
438 ps on average (sign-off, slow corner, without the late derate that the
path reports add). With the 248 ps from a slice's pin to its registers (the
slice's own sign-off run) those are clocked at about 450 ps, 12 ps after the
top's. At the typical and fast corners the gap is 9 ps.

Afterwards
----------

``top-route-8`` took new RTL, with the reset bypass built from kit cells,
and new constraints for ``scan_en`` in capture. Sign-off passed its slack
and clock items but failed ``port_buffers`` again, now on ``tms`` and
``trst_n``, which the new bypass reaches straight from the port. A fixed
list of ports was the wrong rule, so from ``top-route-9`` on every input
whose loads are not all buffers gets a buffer of its own at placement (98
inputs), clock ports aside.

What was not run
----------------

Runs 4 and 6 were not timed by sign-off. None of these runs had an IR run,
DRC or LVS, or flat timing across the slices.
