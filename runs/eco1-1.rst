eco1-1: revision 1.1 as a functional ECO on the routed release top
==================================================================

Revision 1.1 changes the register ring node so that a ring reset leaves an
open core handshake to its end and drops its answer, and moves the IDCODE
version from 1 to 2 (*Aoede-DBE specification*, "Register ring node"). We
made it as a functional ECO on the routed release 1.0 top
(``build/dbe_top/eco.odb`` of release-3's flow, final netlist sha256
36c8eb19c9a858a6), with the release slices unchanged. The layout is that of
the eco stage of commit 9e74063, rebuilt unchanged at later commits, and the
whole sign-off ran at commit 9341982 with ``--record``. The release run of
revision 1.1 is recorded in ``release-11.rst``.

How the patch is found and applied
----------------------------------

``make eco-source`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a
copy of ``rtl/`` and ``tb/``, and the copy is synthesized exactly as the
top. ``scripts/eco_cones.py`` then compares the two synthesized netlists.
Synthesis maps even unchanged logic a little differently from one RTL to
the next (the release's ``INVx1_L`` on ``flag_frame_out`` became an
``INVx1_R``, and a few AO gates took other inputs), so nets are matched by
function rather than by name or structure: every net gets an 8,192-bit
signature from random words at the ports and register outputs, carried
through each cell's Liberty function. Registers are matched by their RTL
names, since synthesis renamed four of them after the kind of flop it
inferred (``request_state[0]$_SDFFE_PP0P_`` became ``$_DFFE_PP_``). An
endpoint whose signature differs, or whose cone reaches a new register, has
changed. Its new cone is built from the revision's netlist, reusing every
net of the routed release whose signature (and set of leaves) it has.

==================================== ====== ===========================================
Item                                 Count  From
==================================== ====== ===========================================
changed endpoints                    14     ``request_state[2:0]``, ``host_req``,
                                            ``send_active``, ``send_index[3:0]``,
                                            ``send_response`` and the new ``discard``
                                            of the ring node, ``dr_shift[28]`` and
                                            ``[29]`` of the TAP (the IDCODE's version)
new registers                        1      ``u_ring_node.discard``
cells of the new cones               36     revision's synthesis, not in the release
cells of the old cones left unread   28     routed release netlist, 26 of synthesis
                                            and two repair buffers
connections to reused release nets   65
==================================== ====== ===========================================

The eco stage (``flow/dbe_top_eco1/eco.tcl``) reads the routed release
database and the patch. The new register comes in as a scan flop on the
clock leaf and scan enable net of ``u_ring_node.ring_out_data[0]`` and is
stitched into chain 47 right behind it. The changed endpoints move to their
new cones, and combinational cells that nothing reads any more are swept
back from their old nets. Each new cell starts at the middle of the cells it
connects to, the fill and decap cells beside it make way (72, of which
96 smaller ones fill the gaps again afterwards), and
``detailed_placement`` legalizes the 37 new cells with every other cell
LOCKED. The nets whose pins changed lose their wires and are routed again
incrementally, the fill is restored and the supplies connected. The stage
takes about two minutes on 8 threads, and its router reported no violation.

The first layout stitched the new flop at a hold buffer behind
``ring_out_data[0]`` that also fed that register's own hold path, so the
buffer's other loads moved to the new flop's output. Sign-off's equivalence
check found it at once (``ring_out_data[0]`` and the register's next state
differed from the synthesized netlist). The stage now follows a buffer only
when it feeds nothing but the chain, and otherwise goes on to the chain's
own load (``host_wdata[14]``'s scan input here).

Bounds of the patch
-------------------

The configuration ``signoff/dbe_top_eco1.toml`` holds the patch to what the
netlists say it needs: ``cells_added`` at most 37 (36 cone cells and the
register), ``cells_removed`` at most 28 (the cells that
``eco_cones.py`` finds unread in the routed release netlist once the
changed endpoints take their new cones) and ``cells_moved`` 0. The
``[frozen]`` table keeps ports, pins, pin order, outline, placement and the
clock tree of the release's final DEF, with the 28 removed cells and the new
flop listed as exceptions. Fill and decap cells are not counted by the
check.

Timing repair
-------------

Sign-off's timing of the patched layout on its own extraction found no
setup, hold, slew or capacitance violation, so the eco stage has no repair
round and adds no uncertainty. The 15 ps of extra setup uncertainty that the
release's eco stage repairs with was not needed here. The new logic is in
the 5 ns ``ring_clk`` domain and the 20 ns ``tck`` domain.

Results
-------

================================ ================== ==================
Figure                           Release 1.0        Revision 1.1
                                 (release-3)        (eco1-1)
================================ ================== ==================
verdict                          SIGNOFF PASS, 30   SIGNOFF PASS, 30
cells added / removed            -                  37 / 28
cells resized / moved            -                  0 / 0
nets routed again                -                  134
placed cells                     33,576             33,585
synthesized cells                27,560             27,704
setup slack, worst mode          0.0 ps (latch)     0.0 ps (latch)
hold slack, worst mode           +4.609 ps          +4.608 ps
static IR drop VDD / VSS         1.47% / 1.54%      1.47% / 1.54%
power, workload                  268.985 mW         268.985 mW
wire length                      551,341 um         551,444 um
DRC markers judged               0 (238 windows)    0 (238 windows)
LVS, antenna, router             clean              clean
frozen                           not applicable     7 of 7
coverage lines / branches        98.8% / 97.2%      98.8% / 97.2%
mutants all / control            28 of 30, 19 of 20 28 of 30, 19 of 20
================================ ================== ==================

Lines of the sign-off run::

    PASS  frozen       7 of 7 items passed, 231 s
            note: placement: frozen.except allows 28 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  bench        16 of 16 items passed, 1357 s
    PASS  gatesim      22 of 22 items passed, 1761 s
    PASS  ir           2 of 2 items passed, 2083 s
    PASS  mutants      2 of 2 items passed, 2865 s
    PASS  drc          3 of 3 items passed, 3133 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS dbe_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The project's own checks on revision 1.1, on the same build::

    PASS scan-sim dbe_top_eco1: 48 chains of 736 to 737 flops, 49 lockup latches, 2361 shift cycles
    PASS scan-chains dbe_top_eco1: 48 chains traced, at most 48, 35329 of 35329 scan flops in chains
    PASS scan-balance dbe_top_eco1: 736 to 737 flops, 0.14% below the longest, at most 5%
    PASS floorplan dbe_top_eco1: 113 of 113 checks pass
    PASS slvt dbe_top_eco1: 0.00% of 33585 cells, limit 35%
    PASS four-state dbe_top_eco1: 8151 core cycles, 6 control outputs, all known by 13.3 ns
    PASS mbist-sim dbe_top_eco1: no fault 0x000000001F, slice fault 0x008000001F (slice 2 FFT stage 2), top fault 0x000000081F (weights B bank 1), 6 of 6 fault-set runs read exactly their sets
    PASS flat-timing dbe_top_eco1: setup 0.00 ps (func slow), 6.56 ps without the lockup latches, hold 4.61 ps (shift fast), 8 modes and corners
    PASS flat-clocks dbe_top_eco1: core_clk read flat: slow 45.51 ps skew, 44.72 ps across the slice boundary; fast 36.58 ps skew, 36.58 ps across the slice boundary
    PASS clock-arrival dbe_top_eco1: slice registers at most 33.13 ps from the top's mean (slow, u_slice1), limit 44.44 ps
    PASS scan-power dbe_top_eco1: dbe_slice shift 16.9 mW against streaming 47.2 mW; dbe_top shift 101.8 mW against streaming 269.0 mW

The change adds no new kind of crossing and no timing exception. The new
logic reads only the node's synchronized copies of the core's reset and
acknowledge and the ring domain's own reset. Sign-off's crossings check
passed 16 of 16 items with the release's ``[[crossing]]`` entries and found
698 crossing paths against the release's 697: the one more is
``ring_rst_n`` into the new ``discard`` flop in ``capture``, where test mode
takes each reset from its port, under the existing entry for the resets in
the test modes. The run has the release's 19 exceptions.

The top's own setup margin without the lockup latches fell from 6.99 ps to
6.56 ps in flat timing. ``make handoff`` wrote and read back all 25 views of
revision 1.1 from this build (``handoff-3.rst``).

What was not checked
--------------------

- The signatures match nets by 8,192 random vectors, not by proof. The
  equivalence proof of the final netlist against the revision's synthesis
  passed, which a false match would have failed.
- The sweep removes cells only back from the changed endpoints' old nets,
  and only when nothing reads them; a cell left unread elsewhere by the
  patch would stay. The netlist derivation and the layout removed the same
  28 cells.
- The eco stage has no repair round. Had sign-off found a violation, a
  round reading sign-off's own parasitics would have been added.
