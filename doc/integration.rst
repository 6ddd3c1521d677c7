Integration notes
=================

Aoede-DBE is delivered as one hard block, ``dbe_top``, with four copies of
the hardened slice ``dbe_slice`` inside it. The chip places it as a macro
with its PLL in the block's north-east corner, feeds it from bumps on its own
M9 straps, and joins its TAP to the chip's IEEE 1149.1 chain. Port behaviour
is specified in *Aoede-DBE interface*, the floorplan is derived in
*Floorplan*, and the test procedures are in *Test*.

This page describes release 2.1 of ``dbe_top``. Its RTL is revision 2.0's
with two faults mended, and the flow builds both levels from it, so the
slice is hardened anew and the top is placed and routed anew around it. The
outline, pins, keep-out and bumps are those of every earlier release. The
revision marks are those of release 2.0, so neither a host nor a tester can
tell release 2.1 from release 2.0 by them. What changed for the chip is
listed at the end, under *Changes from earlier releases*.

Every figure on this page names the run that made it. Both levels of
release 2.1 were laid out from the sources of commit 00b8bb0 (run
``top-route-17``). The whole sign-off of both levels ran on that layout
with ``--record`` at commit e17dbd6, whose changes since 00b8bb0 lie in
the testbench and its cases, and gave SIGNOFF PASS at both levels (run
spin-22). The same ``make signoff`` run also ran the project's own checks,
among them flat timing, flat clocks, scan power, floorplan and the test
simulations, and all 20 passed. Its final netlists have sha256
7b40eed2370e725d (top) and e1159cbbbe9b9f0f (slice). The pins, the
keep-out and the supply pins were read from the final DEF of that layout,
and the outline and the bump grid by the floorplan check of spin-22. The
release run of the release commit, from an empty build folder in a clean
clone, is release-24.

Outline and pins
----------------

The block is a rectangle of 404.46 x 288.90 um with its origin at the
south-west corner. The outline was fixed at RTL freeze and is larger than
the plan's 370 x 265 um because the slice came out larger (see *Floorplan*).
It has 301 signal pins on its edges, each one track wide (0.024 um) and
0.084 um deep, on M4 along the west and east edges and on M5 along the south
and north edges. The abstract LEF and the final DEF give the same pins.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 56 20

   * - Edge
     - Layer
     - Pins
     - Ports
     - Span along the edge
   * - West
     - M4
     - 34
     - ``adc0_data`` to ``adc3_data`` (y 132.7 to 175.5), ``flag_frame_in``
       (y 157.3), ``flag_noise_in`` (y 111.5)
     - y 111.5 to 175.5 um
   * - East
     - M4
     - 141
     - ``sb_a_usb`` and ``sb_b_usb`` (y 65.9 to 73.8), ``sb_a_lsb`` and
       ``sb_b_lsb`` (y 108.6 to 163.5), ``sb_valid``, ``sb_chan``,
       ``flag_frame_out`` and ``flag_noise_out`` (y 161.4 to 164.1)
     - y 65.9 to 164.1 um
   * - South
     - M5
     - 125
     - ``tms``, ``tdi``, ``tdo``, ``tdo_en`` and ``scan_in`` (x 155.6 to
       168.0), ``tck`` (x 188.5), ``trst_n`` (x 193.0), ``test_mode`` (x
       232.0), ``core_rst_n`` (x 292.9), the ring ports with ``ring_clk``
       and ``ring_rst_n`` (x 311.6 to 321.5), ``scan_en`` (x 334.4),
       ``scan_out`` (x 392.3 to 396.8)
     - x 155.6 to 396.8 um
   * - North
     - M5
     - 1
     - ``core_clk`` at x 361.98, 2.48 um west of the keep-out
     - 

The positions are those of release 1.0. The flow places the pins from a
table written from release 1.0's final DEF, and the final DEF of release
2.1 (spin-22) has every signal pin exactly there, with the same layer and
shape.

The hand-off abstract obstructs every layer from M1 to M9, and the Pad
layer, over the whole outline except the keep-out, so the chip routes around
the block and reaches it only at these pins and at the supply pins below.
On M9 the supply pins themselves are left open, and on Pad the 16 um square
over every bump.

Keep-out
--------

The PLL keep-out is the 40 x 40 um square from x 364.46 to 404.46 um and y
248.90 to 288.90 um. The block places no cell, macro, wire or bump there,
and its DEF carries routing blockages over the square on M1 to M9 and Pad.
In the final DEF of release 2.1 (spin-22) none of the 151,409
components, 301 signal pins, routed signal wires or supply wires reaches
into the square, and the floorplan check of spin-22 found no cell, pin,
supply strap or bump there in the placed layout. ``core_clk`` enters just
west of the square, so the PLL's output runs only a few microns to the pin.

The hand-off abstract leaves the square free on every layer. Its
obstructions are cut back from the square and follow the outline around it.
On M1 to M8 and the implant layers that takes two rectangles a layer, x 0 to
404.46 um below y 248.90 and x 0 to 364.46 um above it. On M9 and Pad the
openings at the supply pins and bumps cut them further, to 208 rectangles
in all in release 2.1 (run ``handoff-5``, in the build of release-24). The
read-back of ``make handoff`` takes the keep-out from the DEF, as the
rectangle that is blocked on every routing layer, and fails if any
obstruction or pin shape of the abstract lies in it.

Bumps and supplies
------------------

The block has one supply, VDD, and its ground, VSS, at a nominal 0.7 V. It
is fed from 39 bumps on a 50 um grid centred on the die, VDD and VSS
alternating like a checkerboard, so each rail's nearest bumps are 71 um
apart. The grid has 8 columns and 5 rows. The site at x 377.23, y 244.45 is
left out, because a 16 um pad there would reach into the keep-out, which
leaves 20 VDD and 19 VSS bumps. Bump centres in um:

=========== ======= ======= ======= ======= ======= ======= ======= =======
y, x (um)   27.23   77.23   127.23  177.23  227.23  277.23  327.23  377.23
=========== ======= ======= ======= ======= ======= ======= ======= =======
244.45      VDD     VSS     VDD     VSS     VDD     VSS     VDD     none
194.45      VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD
144.45      VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS
94.45       VSS     VDD     VSS     VDD     VSS     VDD     VSS     VDD
44.45       VDD     VSS     VDD     VSS     VDD     VSS     VDD     VSS
=========== ======= ======= ======= ======= ======= ======= ======= =======

Each bump feeds the 2 um M9 strap of its own net under its 16 um pad. These
strap pieces, three under each pad and 16 um long, are the VDD and VSS pins
of the abstract and the DEF (60 VDD and 57 VSS shapes). The block draws no
pad opening or bump itself. The chip places a bump centred on every position
above and must keep all of them, since sign-off's IR analysis took exactly
these strap pieces as the feed points.

The hand-off's bump list, ``dbe_top_bumps.csv``, gives these positions from
the layout, one row a bump, with the counts per rail in its header:

=================== ==========================================================
Column              Content
=================== ==========================================================
``bump``            number, from south-west to north-east row by row
``net``             VDD or VSS
``x_um``, ``y_um``  centre of the pad, in the DEF's coordinates
``pad_um``          side of the square pad (16 um)
``strap_*``         the strap of the bump's own net nearest its centre: layer
                    (M9), direction, centre line and width
``pin_shapes``      supply pin shapes of the DEF under the pad (3)
=================== ==========================================================

For example, in run ``handoff-5`` bump 1 is the VDD bump at x 27.23,
y 44.45, which lands on the VDD strap centred on x 25.667. ``make handoff``
derives each pad from the DEF's supply pins, whose strap pieces are cut
short at the pad's edges, and its read-back holds every bump to a strap of
its own net and every supply pin shape of the DEF to exactly one bump of
its net.

Clocks
------

======== ============ ============ ============ ================================
Mode     ``core_clk`` ``ring_clk`` ``tck``      Relation
======== ============ ============ ============ ================================
func     888.8 ps     5 ns         20 ns        mutually asynchronous
mbist    888.8 ps     5 ns         20 ns        mutually asynchronous
shift    10 ns        10 ns        20 ns        ``core_clk`` and ``ring_clk``
                                                from one tester clock, in phase
capture  888.8 ps     5 ns         20 ns        mutually asynchronous, at-speed
                                                pulses from the chip's clock
                                                controller
======== ============ ============ ============ ================================

Every path between asynchronous clocks is bounded by
``set_max_delay -ignore_clock_latency`` of one period of the destination
clock, with its hold check removed, and every such crossing ends in a
two-stage synchronizer or is qualified by one. The clocks carry 27 ps of
setup and 8 ps of hold uncertainty in every mode, and the chip's clock,
PLL jitter included, must not need more.

Latency at the clock pins
~~~~~~~~~~~~~~~~~~~~~~~~~

Each port budget counts from the mean clock arrival at the top's own port
registers, not from the clock pin. In release 2.1 the means lie the
following distance after the pin, with the pin driven by a BUFx4 as in the
constraints (spin-22). The last column is the register that sign-off took
as the reference, the one nearest the mean.

========== ======== ========= ================ ==========================================================
Clock      Corner   Mean (ps) Largest offset   Reference register
                              of a port
                              register (ps)
========== ======== ========= ================ ==========================================================
core_clk   slow     443.0     10.6 (13.0)      ``u_datapath.u_combiner_b.u_mult_u0.low_q[2]``
core_clk   typical  328.3     6.0 (9.8)        ``u_datapath.u_combiner_a.lsb[16]``
core_clk   fast     262.0     7.8 (12.0)       ``u_mbist.read_word[95]``
ring_clk   slow     453.2     8.3              ``u_ring_node.queue_tail[37]``
ring_clk   typical  323.3     5.2              ``u_ring_node.rx_message[51]``
ring_clk   fast     248.1     5.9              ``u_ring_node.queue_tail[25]``
tck        slow     223.5     3.7              ``u_tap.dr_shift[23]``
tck        typical  162.9     5.3              ``u_tap.dr_shift[23]``
tck        fast     128.5     5.1              ``u_tap.dr_shift[27]``
========== ======== ========= ================ ==========================================================

The offsets are those of sign-off's clocks check in spin-22, over the 218
``core_clk`` port registers in ``func`` and, in parentheses, over all 4,727
of the top's ``core_clk`` registers in ``capture``, where the timed
``scan_en`` makes every one of them a port register. ``ring_clk`` has 18
port registers (20 in ``shift``) and ``tck`` 10. The limit inside the block
is 44.4 ps. Read flat, the slices' registers lie from 439.5 to 451.7 ps at
the slow corner and from 264.3 to 275.0 ps at the fast one (spin-22), at
most 13.0 ps after the top's mean (``u_slice3``, fast), but no port budget
counts from them. The top's Liberty views carry the latency of each clock
as minimum and maximum clock tree paths against input slew, so a chip that
times the block by its views sees the figures of the layout that wrote
them.

What the chip must deliver
~~~~~~~~~~~~~~~~~~~~~~~~~~

The budgets hold as stated when the chip's register at the other end of a
port path is clocked at the reference, that is, the mean latency above after
the edge reaches the block's pin. The chip therefore balances its tree as if
the pin were a sink with that insertion delay (for ``core_clk`` in release
2.1, 443.0 ps at the slow corner and 262.0 ps at the fast one, spin-22).
A chip register clocked *d* ps after the reference moves its side of the
budget by *d*:

============================= ================================== ==============================
Chip register                 Setup                              Hold
============================= ================================== ==============================
launches into a block input   its delay to the pin at most       its delay to the pin at least
                              budget - *d*                       -*d*
captures a block output       wire and setup at most             wire at least its hold + *d*
                              budget + *d*
============================= ================================== ==============================

For example, an ADC register clocked 20 ps after the reference must bring
``adc0_data`` to the pin within 380 ps, and one clocked 20 ps before it must
have at least 20 ps of delay to the pin. The offsets of the block's own port
registers from the mean are already counted inside the block.

In ``shift`` the two scanned clocks must reach their pins in phase, because
the ring node's flip-flops then exchange data with the core's at the same
edge. How far apart they may arrive follows from the worst hold slack in
``shift`` at the fast corner on each side. In release 2.1 (spin-22) the
worst from ``ring_clk`` to ``core_clk`` is 38.8 ps, from
``u_ring_node.host_wdata[29]`` to ``u_host_bridge.access_wdata[29]``, and
from ``core_clk`` to ``ring_clk`` 34.1 ps, from
``u_host_bridge.host_rdata[3]`` to ``u_ring_node.response_rdata[3]``. So
``ring_clk`` may reach its pin at most 38.8 ps before ``core_clk`` reaches
its own, and at most 34.1 ps after it, and the chip must meet these two
limits. ``tck`` is asynchronous to both in every mode.

Port budgets
------------

Each budget is an external delay against the reference of the clock named,
with ``-min`` 0 on every port. An input may change from the reference edge
on and must be settled by the budget after it. An output holds until the
reference edge and is valid from the budget before the next one.
Every input is driven by a BUFx4 and every output loads 4 fF in the
constraints, and every switching port has a buffer of its own inside the
block.

============================================ ========== ======================= ===================
Ports                                        Clock      func, mbist, capture    shift
============================================ ========== ======================= ===================
``adc0_data`` to ``adc3_data``               core_clk   input 400 ps            input 5 ns
``flag_frame_in``, ``flag_noise_in``         core_clk   input 445 ps            input 5 ns
``sb_*`` (sidebands, valid, channel)         core_clk   output 355 ps           output 5 ns
``flag_frame_out``, ``flag_noise_out``       core_clk   output 445 ps           output 5 ns
``ring_in_valid``, ``ring_in_data``          ring_clk   input 2.5 ns            input 5 ns
``ring_out_valid``, ``ring_out_data``        ring_clk   output 2.5 ns           output 5 ns
``tms``, ``tdi``                             tck rise   input 10 ns             input 10 ns
``tdo``, ``tdo_en``                          tck fall   output 10 ns            output 10 ns
``scan_in``                                  core_clk   input 444.4 ps          input 5 ns
``scan_out``                                 core_clk   output 444.4 ps         output 5 ns
``scan_en``                                  core_clk   0 in func and mbist,    1
                                                        input 100 ps in capture
``test_mode``                                           0 in func and mbist,    1
                                                        1 in capture
``core_rst_n``, ``ring_rst_n``, ``trst_n``              asynchronous            asynchronous
============================================ ========== ======================= ===================

The ring and TAP budgets are half their clock's period and the scan budgets
half the shift period, as the specification sets them. Outside ``shift`` the
scan ports get half the core period, and in ``shift`` the sample, flag and
sideband ports get half the shift period, since there they only feed capture
paths. The three resets have no budget at the pin. Inside the block each is
bounded by one period of the clock it reaches (888.8 ps for ``core_rst_n``,
5 ns for ``ring_rst_n``, 10 ns for both in ``shift``, 20 ns for
``trst_n``).

The committed constraints set the mode from ``SIGNOFF_MODE`` and compute
the references with a procedure of the sign-off command when they are read.
The chip should instead read the stand-alone constraints of the hand-off,
which have the references written in. A flat reading of the block must take
its reference among the top's own registers, as those files and the
project's flat timing do. A reference taken among all ``core_clk``
registers and memories, the slices' included, can land elsewhere and then
moves every ``core_clk`` budget by the difference.

Resets
------

Each domain has an active-low reset of its own that may be asserted at any
time. The core and ring resets pass a synchronizer that asserts
asynchronously into two flip-flops and then through two plain ones, so the
domain's logic, which uses synchronous reset, sees the reset two clock edges
after the pin falls and leaves it four edges after the pin rises. Its clock
must therefore run while the reset is low.

============== ========================= ============================================
Reset          Domain                    The chip must
============== ========================= ============================================
``core_rst_n`` ``core_clk`` (datapath,   hold it low for at least two ``ring_clk``
               registers, BIST engines,  periods (10 ns), with ``core_clk`` and
               slices)                   ``ring_clk`` running, so that the ring node
                                         sees it
``ring_rst_n`` ``ring_clk`` (register    hold it low for at least two ``ring_clk``
               ring node)                periods with ``ring_clk`` running
``trst_n``     ``tck`` (TAP, BIST start  release it while ``tms`` is high, so that
               and status)               the TAP stays in Test-Logic-Reset
============== ========================= ============================================

No order is required. The specification gives the outcome of each reset
alone, a reset on either side of a ring request in flight included
(*Aoede-DBE specification*, section "Reset of one domain alone"). At power-up
the chip holds all three low with ``core_clk`` and ``ring_clk`` running and
releases them in any order. While the core is in reset the ring node answers
every request with ERROR, so the host polls until a read succeeds. After its
own reset the node takes a message only after an idle cycle on
``ring_in_valid``. After the core reset ends the frame counter starts at 0,
and the first ``TAPS`` + 2 spectra are invalid. The chip should drive
``flag_frame_in`` from its sample framing, because a pulse that disagrees
with the counter realigns it.

``core_clk`` may stop at any time, for a PLL relock for example, and the
ring may be reset meanwhile, in any order. A request that the node took
before a ring reset is performed once the clock runs and is not answered.
Until then every request is answered BUSY, for at most 20 ``ring_clk``
cycles after the clock returns at its functional period. The host thus
receives no other request's answer. A core reset asserted while
``core_clk`` is stopped must still be held until the clock has run for two
``ring_clk`` periods, as the table above asks, so that the node sees it.

In ``test_mode`` = 1 the synchronizers are bypassed and each reset port
drives its logic directly, so the tester treats ``core_rst_n`` and
``ring_rst_n`` as data: high through shift, and within one period of its
clock in capture. After a memory BIST run the host reloads the window
memories and both weight banks and then resets the core before streaming
(see *Test*).

TAP in the chip's chain
-----------------------

The block's TAP is an IEEE 1149.1 controller with a 4-bit instruction
register and the data registers below. It has no boundary register and no
SAMPLE/PRELOAD or EXTEST, so it cannot be the chip's own TAP. The chip puts
it in series with its own TAP or other TAPs (``tdi`` from the previous
device's TDO, ``tdo`` to the next device's TDI, ``tck``, ``tms`` and
``trst_n`` shared), where it shows as one more device, or reaches it through
a TAP selection scheme of its own.

============== ====== ============= ================================================
Instruction    Code   Data register Capture-DR
============== ====== ============= ================================================
IDCODE         0001   32 bits       0x3AED0001
MBIST_RUN      0010   1 bit         0, and Update-IR starts every BIST engine
MBIST_STATUS   0011   40 bits       done and fail bits (see *Test*)
BYPASS         1111   1 bit         0, and every code not listed, 0000 included,
                                    also selects it
============== ====== ============= ================================================

The instruction register captures 0101, and Test-Logic-Reset selects
IDCODE. IDCODE reads version 3, part number 0xAED0 and manufacturer field
0. The host can read the same revision over the ring in the REVISION field
of VERSION (0xAED00303). Release 2.1 reads exactly the IDCODE and VERSION of
release 2.0, so neither the TAP nor the ring tells the two releases apart.
The manufacturer field is not a JEDEC code, and setting it takes a change
of the TAP's IDCODE constant in the RTL and a new build.

``tms`` and ``tdi`` are sampled on the rising edge of ``tck``. ``tdo`` and
``tdo_en`` are launched on the falling edge and timed from it, so they are
valid within half a period of that edge. In the slow Liberty view of
release 2.1 (the build of spin-22) ``tdo`` follows the falling edge at the
pin by about 0.31 to 0.33 ns, at the view's smallest slew and load.
``tdo_en`` is 1 only in Shift-IR and Shift-DR, and the chip
uses it to enable its TDO driver or to select this TAP's ``tdo`` when the
block is last in the chain. ``tdo`` itself is not driven to a high-impedance
state.

``trst_n`` resets the TAP asynchronously and leaves a BIST run that has
started running. If the chip has no TRST, ``trst_n`` should come from its
power-on reset, since without it the TAP reaches Test-Logic-Reset only after
five ``tck`` cycles with ``tms`` high. The instruction register is loaded on
the rising edge that leaves Update-IR, half a period after the falling edge
that IEEE 1149.1 names. Nothing reads it in between, so the difference does
not show at the pins.

Power and IR drop
-----------------

Power comes from sign-off's power check at the typical corner, in ``func``,
with the activity of the top testbench's workload run, which streams through
the host's calibration sequence (2,497 us of simulated time in spin-22).
Each slice counts with the 47.86 mW of its own streaming run (spin-22).
The memory models power up with random bits, as an SRAM does. The memories have
abstract views with typical timing and power only, and every memory counts
1.5 mW (2.5 mW for a 256x128) on top of its view, as the specification
sets. Every figure that includes a memory is therefore an estimate. The
activity comes from a run without cell delays, so glitch power is left out
everywhere.

========================================== ============ =====================
Load                                       Release 2.1  Basis
========================================== ============ =====================
Streaming workload, whole block            271.9 mW     estimate
The four slices                            191.4 mW     estimate, 4 x 47.86 mW
The top's eleven memories                  59.5 mW      estimate, 24.5 mW of
                                                        it the specification's
                                                        addition
The top's own clock tree                   3.7 mW       Liberty
The top's own flip-flops                   8.9 mW       Liberty
The top's own other logic                  8.3 mW       Liberty
Scan shift at 100 MHz, whole block         102.0 mW     estimate, run
                                                        ``scan-power``
IR load, 1.25 times the heavier load       339.8 mW     estimate
========================================== ============ =====================

All figures are spin-22's. Of the slice's own 47.86 mW,
28.1 mW is in its six memories. At 0.7 V the streaming load draws 388 mA,
about 19 mA on each VDD bump.

The specification's limit is 3% per rail at 1.25 times the heavier of the
streaming and shift loads, which is 2.4% at the streaming load itself.
Because the drops of the two levels add, it is shared as 0.3% inside the
slice, counted from its M6 supply pins, and 2.1% at the top, counted from
the bumps to the slices' pins and the top's own cells. Sign-off's static
analysis took every bump's strap pieces as ideal supplies. The figures
below are release 2.1's, from spin-22.

============================== ======= ============================= =============================
Level                          Share   VDD                           VSS
============================== ======= ============================= =============================
Top                            2.1%    1.49% (10.4 mV, at            1.29% (9.06 mV, at
                                       ``u_slice1``)                 ``u_slice1``)
Slice                          0.3%    0.265% (1.86 mV)              0.236% (1.65 mV)
Both, adding the worsts        2.4%    1.75%                         1.53%
Both at 1.25 times the load    3%      2.19%                         1.91%
============================== ======= ============================= =============================

The top's worst point on both rails lies at ``u_slice1`` (x 94.4, y 221.0
for VDD and y 221.4 for VSS), and the slice's at its clock root
(``clkbuf_0_core_clk``). The sums add each level's worst point, which is an
upper bound, since the worst points lie in different places. Release 2.1
thus uses at most 2.19% of the 3%. The analysis ends at the bumps, so the
drop in the bumps, the package and the board is not in these figures. If
the chip holds the whole path from its supply to the cells to 3%, release
2.1 leaves 0.81 points at 1.25 times the load for what lies outside its M9,
which is 0.65% or 4.5 mV at the streaming load. The drop in scan shift was
not computed, because shift is the lighter load (102.0 against 271.9 mW,
spin-22).

Hand-off views
--------------

``make handoff`` builds the views of the slice and of the top into
``build/handoff/``. None of them is committed, because every one is
rebuilt from the repository. The target reads each view back once with an
open tool and fails if one does not read. The views of earlier releases
are built from their own commits (843e849, ed2d4ce and f648d04).

============================ =============================== ===========================
View                         ``dbe_top``                     ``dbe_slice``
============================ =============================== ===========================
GDS                          with the slice's layout merged  the slice alone
                             in
Abstract LEF                 pins and supply pins as above,  pins on its north and east
                             obstructions over the outline   edges, M6 supply pins,
                             but not the keep-out, M9        obstructions over the
                             supply pins and Pad bump sites  outline
                             open
DEF                          final layout                    final layout
Verilog netlist              final, scan stitched, slices    final, scan stitched
                             as instances of ``dbe_slice``
SPEF                         the kit's one extraction        the kit's one extraction
                             corner                          corner
Liberty                      slow, typical and fast          slow, typical and fast
SDC                          one stand-alone file for each   one stand-alone file for
                             of ``func``, ``mbist``,         each mode
                             ``shift``, ``capture``
Bump list                    one row per bump: centre, net,  none
                             the M9 strap it lands on
============================ =============================== ===========================

The kit has one set of RC rules, so one SPEF serves the slow, typical and
fast timing alike. Each Liberty view is written in a session of its own, so
that one corner's clock-to-output does not reach another's view. Each SDC
stands alone, without the sign-off command's procedures. The port budgets'
reference registers are written into it, and a header names its mode and
the commit at which it was written. The top's abstract and bump list are
written by ``make handoff`` from the layout's abstract and final DEF, and
their headers name the commit too.

The read-back reads the netlist, the SPEF and every mode's SDC against the
cells' and blocks' Liberty views of each corner, slow, typical and fast, in
a session of its own per corner, and each read-back line names its corner.

Changes from earlier releases
-----------------------------

For a chip that used release 2.0, the ports, pins, outline, keep-out,
bumps, memories and revision marks stay as they were. What changes is:

* Two faults of release 2.0's RTL are mended. STATUS[15:12], the count of
  invalid spectra still to come, no longer falls by one for a core cycle
  at each frame start after an invalidating event. A frame of one sample
  (``flag_frame_in`` pulses in two consecutive cycles) no longer sets the
  four alignment bits of FLAGS, because the slices now drop the frame that
  it ends short, as the top predicts (*Aoede-DBE specification*, section
  "Top datapath", *Dropped frames*).
* IDCODE still reads 0x3AED0001 and VERSION 0xAED00303, as in release 2.0,
  so neither a host nor a tester can tell release 2.1 from release 2.0 by
  the revision marks.
* The slice is synthesized and hardened anew from the mended RTL, and the
  top is placed and routed anew around it. Both slice channels are now
  9.984 um, where release 2.0 had 20.8 um between the rows. The lower
  slices are back at y 24 um, as in release 1.0, and the upper ones sit
  0.048 um (one M4 track) below the place of releases 1.0 and 2.0 (see
  *Floorplan*). In ``capture`` the slice's constraints now give its
  ``scan_en`` 400 ps outside instead of 300 ps, so that the slice's own
  tree leaves the top its share of the period. The top's ``scan_en``
  budget at its pin stays 100 ps.
* Every view of both levels comes from the new layout, the Liberty views
  and the abstracts included, and the chip must time the block with these.
  The clock latencies, the shift hold limits, the ``tdo`` delay, the power
  and the IR drop change with it. For example, ``core_clk`` now reaches the
  top's registers 66.5 ps earlier at the slow corner and 31.2 ps earlier at
  the fast one than in release 2.0 (release-22: 509.5 and 293.2 ps), so the
  insertion delay that the chip's tree balances against shrinks by as
  much. ``ring_clk`` arrives 76.9 and 28.9 ps earlier and ``tck`` 80.1 and
  48.5 ps earlier. ``ring_clk`` may now lead ``core_clk`` in ``shift`` by
  at most 38.8 ps and trail it by at most 34.1 ps (44.0 and 39.1 ps in
  release 2.0).
* Both levels' scan chains are stitched anew. The slice holds one flop
  more (7,571), so its chains 0 to 10 hold 631 flops and invert, and chain
  11 holds 630. At the top, chains 0 to 4 hold 737 flops and invert, and
  chains 5 to 47 hold 736. The chains' order, the lockup latch inside a top
  run (now ``scan_lockup_44_99``) and the place of the ring node's
  ``discard`` flop differ from release 2.0's. *Test* and
  ``doc/scan_chains.csv`` give those of release 2.1.

Release 2.0, for a chip that used release 1.1, kept the ports, the
outline, the keep-out, the bumps, release 1.0's hardened slice and the
memories, and every signal pin at its place, with the same layer, shape and
order (read from the final DEFs of releases 1.0 and 1.1 in run release-11
and of release 2.0 in release-22). Apart from the two revision marks, its
function was release 1.1's. It changed:

* IDCODE from 0x2AED0001 to 0x3AED0001, and VERSION from 0xAED00103 to
  0xAED00303. Its new REVISION field (bits 15:8) reads 3, so a host can
  tell release 2.0 and later from releases 1.0 and 1.1 over the ring.
* The top was placed and routed anew, so its scan chains were stitched
  anew by placement, and every view of the top came from the new layout.
  The top's flow no longer repairs with extra setup uncertainty. Its last
  repair times on the same parasitics as sign-off.

A chip that used release 1.0 takes release 1.1's change as well. A ring
reset no longer ends an open core handshake, so the chip may stop
``core_clk`` while the host resets the ring (see Resets above). Release
1.0 asked the chip to keep ``core_clk`` running whenever ``ring_rst_n``
may be asserted with a request in flight, and that restriction no longer
applies.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - For the chip
     - Release 1.0
     - Release 1.1
     - Release 2.0
     - Release 2.1
   * - Commit
     - 843e849
     - ed2d4ce
     - 8d1e0e9 (release-22 built it in a clone of f648d04, with the
       same RTL, constraints and flow)
     - layout of 00b8bb0 (spin-22), release run release-24
   * - Top layout
     - built by the flow from the RTL
     - release 1.0's, with a functional ECO in the ring node
     - built by the flow from the RTL, placed and routed anew
     - built by the flow from the mended RTL, placed and routed anew
   * - Slice
     - hardened from the RTL
     - as release 1.0
     - as release 1.0
     - hardened anew from the mended RTL
   * - Memories, outline, keep-out, bumps
     - as on this page
     - as release 1.0
     - as release 1.0
     - as release 1.0
   * - Signal pins
     - same ports, edges and layers in all four
     - as release 1.0
     - as release 1.0
     - as release 1.0
   * - IDCODE
     - 0x1AED0001
     - 0x2AED0001
     - 0x3AED0001
     - 0x3AED0001
   * - VERSION
     - 0xAED00103
     - 0xAED00103
     - 0xAED00303
     - 0xAED00303
   * - Ring reset with ``core_clk`` stopped
     - ``core_clk`` must run whenever ``ring_rst_n`` may be asserted with
       a request in flight
     - allowed in any order
     - allowed in any order
     - allowed in any order
   * - Slice scan chains
     - 10 of 631 and 2 of 630 flops (release-3)
     - as release 1.0
     - as release 1.0
     - 11 of 631 and 1 of 630 (spin-22)
   * - Top scan chains
     - 48 of 736 flops (release-3)
     - 47 of 736 and chain 47 of 737 (release-11)
     - 47 of 736 and chain 0 of 737 (release-22)
     - 43 of 736 and chains 0 to 4 of 737 (spin-22)

Open items
----------

* ``make handoff`` built release 2.1's views in the build of release-24 and
  read 25 of 25 back (run ``handoff-5``). The Liberty views were read by
  OpenSTA but not compared against sign-off's own timing of the block.
* The hand-off abstract was read back by OpenROAD alone. No chip flow has
  placed the block with a PLL in the keep-out or bumps over the pins.
* The IDCODE manufacturer field is 0, which is not a JEDEC code.
* The memories are the kit's abstract SRAM views with typical timing only,
  so every path through them carries a 10% derate instead of corner data,
  and their power is an estimate. DRC and LVS take them as their LEF pins.
* DRC ran on sampled windows, 238 of the top's 1,189 and 36 of the slice's
  169 (spin-22). LVS traced metal and vias to the cells' pins, since the
  kit has no LVS deck, and extracted no device.
* The shift hold margins between ``ring_clk`` and ``core_clk`` are 38.8 ps
  and 34.1 ps (spin-22), so the chip's clock tree must bring the two pins
  into phase in ``shift`` within the limits above. Both were read from
  sign-off's list of hold endpoints, which gives each endpoint its worst
  path only.
* IDCODE and VERSION are those of release 2.0, so the revision marks do
  not tell release 2.1 from release 2.0.
