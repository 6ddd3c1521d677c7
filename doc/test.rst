Test
====

Aoede-DBE is tested through two structures. Full scan covers every
flip-flop of the ``core_clk`` and ``ring_clk`` domains but the two reset
synchronizers, in 48 chains at the top, and an IEEE 1149.1 TAP starts a
march C- test of all 35 memories at core speed and reads back one pass or
fail bit per memory. No ATPG pattern set exists for the design, so there is
no fault coverage figure (see *Patterns and coverage* below).

This page describes release 2.1. Its slice and top are laid out anew from
the mended RTL, so the chains of both levels are stitched anew by
placement. Every chain length, lockup latch, cell count and simulation
result below comes from run spin-22: the whole sign-off of both levels on
the layout of commit 00b8bb0 and the project's own checks of the same
``make signoff`` run, on the final netlists with sha256 7b40eed2370e725d
(top) and e1159cbbbe9b9f0f (slice). The release run of the release commit
is release-24.

Scan chains
-----------

The slice is hardened once and placed four times, so its 12 chains are the
same in every copy. Each of the 48 top chains is one slice chain followed
by a lockup latch and a run of the top's own scan flip-flops. The top's runs
are cut so that the whole top chains are as long as each other to one flop,
and where they cannot all be equal the lowest-numbered chains take the
extra flop.

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - Level
     - Chains
     - Flops a chain
     - Flops in all
   * - ``dbe_slice``
     - 12
     - 631 (chains 0 to 10) or 630 (chain 11)
     - 7,571
   * - ``dbe_top``
     - 48
     - 737 (chains 0 to 4) or 736 (chains 5 to 47), 105 or 106 of them in
       the top run
     - 35,333 (30,284 in the four slices, 5,049 in the top runs)

The slice's chains differ by one flop (0.16% of the longest), and so do the
top's (0.14% of the longest). A full load or unload takes 737 shift cycles.

Scan port map
~~~~~~~~~~~~~

Top chain *k* enters on ``scan_in[k]``, runs through chain *k* mod 12 of
slice ``u_slice``\ *k*/12 (integer division), passes its lockup latch and
continues through its top run to ``scan_out[k]``. For example, top chain 29
is chain 5 of ``u_slice2`` (631 flops) followed by its top run.
Inside the slice, chain *j* runs from the slice's ``scan_in[j]`` to its
``scan_out[j]``, and those ports are reached only through the top.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - Top chains *k*
     - Slice part
     - Top run
   * - 0 to 11
     - ``u_slice0``, chain *k*
     - ``core_clk`` flops
   * - 12 to 23
     - ``u_slice1``, chain *k* - 12
     - ``core_clk`` flops
   * - 24 to 35
     - ``u_slice2``, chain *k* - 24
     - ``core_clk`` flops
   * - 36 to 47
     - ``u_slice3``, chain *k* - 36
     - ``core_clk`` flops, and ``ring_clk`` flops in the last chains

The top's flops are stitched in placement order with every ``core_clk``
flop ahead of every ``ring_clk`` flop, so the ring node's scan flops fill
the top runs of the last chains and the end of the run before them. In
release 2.1 its 322 scan flops, the ``discard`` flop among them (chain 45,
position 661), are the last six flops of chain 44 (positions 730 to 735)
and the whole top runs of chains 45 to 47. In ``shift`` both scanned
clocks must come from one tester clock in phase, because these chains
cross from one to the other.

Polarity and loading
~~~~~~~~~~~~~~~~~~~~

Every scan flip-flop is an ``SDFH`` cell, which stores the bit at its scan
input but has only an inverted output, so every flop inverts the chain. A
chain of odd length therefore returns the complement of what went in. The
slice's chains 0 to 10 (631 flops) invert and its chain 11 does not. Of
the top chains, chains 0 to 4 (737 flops) invert. Lockup latches add no
inversion and no shift cycle. Synthesis keeps every register's polarity, so
the stored bit is the register's value. To load the value *v* into the flop
at position *i*, the bit that enters the chain *i* + 1 shift cycles before
the end must be *v* for even *i* and the complement of *v* for odd *i*. For
example, the last bit shifted in lands unchanged in the flop at position 0.

Chain order
~~~~~~~~~~~

The full order is in ``doc/scan_chains.csv``, which
``scripts/scan_chain_table.py`` writes from the stitching records and the
netlists (``make scan-chains``). It has one row for each flop, with its
level, chain, position counted from the chain's scan input, instance name,
clock, and the lockup latch in front of it, if any. Slice rows are numbered
within the slice chain. Top rows are numbered within the whole top chain,
so the first top row of a chain follows the last row of its slice chain.
Its header names the netlists it was written from, by checksum, and the
commit whose sources built them.

The committed table is release 2.1's, written by ``make scan-chains`` from
the final netlists of spin-22. Its header names commit fbd3ad1, the commit
checked out when it was written, whose RTL, constraints and flow are those
of 00b8bb0. It holds 12,620 flops (7,571 in the slice and 5,049 in the
top runs) and 49 lockup latches, with chains 0 to 4 of 737 and 43 top
chains of 736, the lengths that scan-sim measured.

Flops outside the chains
~~~~~~~~~~~~~~~~~~~~~~~~

Seventy-five flip-flops of the top are not scanned in the final netlist of
release 2.1 (spin-22), and the slice has none (7,571 of its 7,571 flops
are in chains). They are the only flops of the top netlist that are not
``SDFH`` cells: 61 ``DFFASRHQNx1``, which have an asynchronous reset, and
14 ``DFFHQNx1``.

.. list-table::
   :header-rows: 1
   :widths: 44 8 48

   * - Flops
     - Count
     - Why they stay out
   * - TAP, ``u_tap``: ``state`` (4), ``ir_shift`` (4), ``instruction``
       (4), ``dr_shift`` (40), ``tdo`` and ``tdo_en``
     - 54
     - They run on ``tck``, which must keep working while the chains are
       loaded, and reset asynchronously on ``trst_n``.
   * - BIST start on ``tck``, ``u_mbist_ctrl``: ``start_toggle`` and
       ``tap_ready`` (2)
     - 3
     - They run on ``tck`` and reset asynchronously on ``trst_n``, as the
       TAP does.
   * - BIST done synchronizer into ``tck``,
       ``u_mbist_ctrl.u_done_sync``: ``stage1`` and ``stage2`` (5 each)
     - 10
     - They run on ``tck``.
   * - First stages of the reset synchronizers, ``u_core_reset`` and
       ``u_ring_reset``: ``meta_n`` and ``sync_n``
     - 4
     - They reset asynchronously from the port, which no scan flop of
       the kit can.
   * - Last stages of the reset synchronizers: ``hold1_n`` and ``hold2_n``
     - 4
     - In test mode the bypass takes each reset from its port, so nothing
       reads them there.

The core side of the BIST start synchronizer is on ``core_clk`` and is
scanned like the rest of that domain.

Lockup latches
~~~~~~~~~~~~~~

A negative-level latch sits wherever a chain passes from one clock tree to
another. It is transparent while its clock is low, so the bit launched at a
rising edge passes it in the second half of the period and reaches the next
tree with half a period of hold margin. The slice has one clock tree and no
latch. The top has one in every chain where the slice part meets the top
run, and one more where a top run passes from ``core_clk`` to ``ring_clk``.
All are clocked by leaves of the top's ``core_clk`` tree (``DLLx1``,
``DLLx2`` or ``DLLx3``, as the layout sized them). Release 2.1 has 49, 24
of them ``DLLx1``, 10 ``DLLx2`` and 15 ``DLLx3`` (spin-22).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Where
     - Latches
     - Name and place
   * - Slice part to top run
     - 48
     - ``scan_lockup_K_0`` in chain *K*, in front of the first flop of the
       top run. In a chain whose top run holds only ``ring_clk`` flops it
       is also where the chain passes from ``core_clk`` to ``ring_clk``.
   * - ``core_clk`` to ``ring_clk`` within a top run
     - 1
     - ``scan_lockup_K_P`` in front of position *P* of the top run of
       chain *K*. In release 2.1 it is ``scan_lockup_44_99``, between
       positions 729 and 730 of chain 44.

Scan ports and modes
--------------------

================ === ====== =====================================================
Port             Dir Width  Use
================ === ====== =====================================================
``test_mode``    in  1      1 in ``shift`` and ``capture``. Each reset
                            synchronizer's output is then taken from its port,
                            so ``core_rst_n`` and ``ring_rst_n`` act as
                            synchronous resets of their logic.
``scan_en``      in  1      1 to shift. It also opens every clock gate.
``scan_in``      in  48     chain inputs, sampled on the rising edge
``scan_out``     out 48     chain outputs, each behind a buffer of its own
================ === ====== =====================================================

========= =========== =========== ===================================================
Mode      test_mode   scan_en     Clocks
========= =========== =========== ===================================================
func      0           0           functional periods
mbist     0           0           functional periods, BIST engines running
shift     1           1           ``core_clk`` and ``ring_clk`` at 100 MHz from one
                                  tester clock, in phase
capture   1           timed       functional periods, at speed, from the chip's clock
                                  controller
========= =========== =========== ===================================================

``tck`` keeps its 50 MHz in every mode, and the TAP, which is outside the
chains, keeps working while they are loaded. In ``shift`` the scan ports are
timed to half the shift period. ``scan_in`` must not change before a rising
edge and must be settled 5 ns after it, and ``scan_out`` is valid from 5 ns
after the rising edge that shifted it until the next rising edge. The
tester therefore drives in the first half of the period and strobes in the
second. These times count from the clock at the top's registers. In
release 2.1 that clock follows the ``core_clk`` pin by 262 to 443 ps from
the fast to the slow corner (spin-22, see *Integration notes*, Latency at
the clock pins). In ``capture``, ``scan_en`` is an input with a budget
of 100 ps after that reference.
``core_rst_n`` and ``ring_rst_n`` are data in both test modes and must be
held high through shift.

Patterns and coverage
~~~~~~~~~~~~~~~~~~~~~

No ATPG has been run, so there is no pattern set for the tester and no
stuck-at or transition fault coverage figure. The chains have been shown
only by shifting them in simulation (see *Simulations*). Capture is timed
by sign-off in ``capture`` mode, but no capture cycle has been simulated.

TAP
---

The TAP has a 4-bit instruction register, captures 0101 in Capture-IR, and
selects IDCODE in Test-Logic-Reset, which ``trst_n`` or five ``tck`` cycles
with ``tms`` high reach. Instructions and data registers are shifted least
significant bit first. ``tms`` and ``tdi`` are sampled on the rising edge,
and ``tdo`` and ``tdo_en`` change on the falling edge. ``tdo_en`` is 1 only
in Shift-IR and Shift-DR.

============== ====== ================ ===================================================
Instruction    Code   Data register    Capture-DR and Update
============== ====== ================ ===================================================
IDCODE         0001   32 bits          captures 0x3AED0001
MBIST_RUN      0010   1 bit            captures 0, and Update-IR starts every BIST engine
MBIST_STATUS   0011   40 bits          captures the done and fail bits
BYPASS         1111   1 bit            captures 0, and every code not listed selects it too
============== ====== ================ ===================================================

IDCODE 0x3AED0001 is version 3, part number 0xAED0 and manufacturer field
0, with bit 0 set as IEEE 1149.1 requires. Shifted out, it reads 1, fifteen
0s, then 1011 0111 0101 1100. Releases 1.0 and 1.1 read 0x1AED0001 and
0x2AED0001, whose last four bits shifted out are 1000 and 0100. Over the
register ring, VERSION reads 0xAED00303, whose REVISION field (bits 15:8)
carries the same version 3. Release 2.1 reads exactly the IDCODE and
VERSION of release 2.0, so neither a tester nor a host can tell the two
releases apart by them. The layout of MBIST_STATUS (done bits 4:0 for
the top engine and slices 0 to 3, then one fail bit per memory) is in
*Aoede-DBE interface*, section "TAP registers", and the memory of every bit
is in the table below. The register is 40 bits long with ``TAPS`` = 3.

Memory BIST
-----------

Each slice has a march C- engine for its six memories and the top has one
for its eleven. All engines start together and test their memories one
after another at core speed, with all-zero and all-one words. A memory of
*N* words takes 10 *N* cycles. A slice engine therefore needs 14,080 core
cycles and the top's engine, which decides the run, 28,160 (25.0 us at
1.125 GHz). A fail bit is set when any read of its memory differs from the
expected word, and it reads as 1 only once its engine's done bit is set, so
a memory that has not been tested never reads as failed.

Procedure
~~~~~~~~~

``core_clk`` runs at speed with ``test_mode`` and ``scan_en`` at 0, and
``core_rst_n`` and ``trst_n`` are released, since a start given while the
core is in reset is dropped. TCK counts are rising edges of ``tck``, and
TMS, TDI and TDO list the values at those edges in order.

.. list-table::
   :header-rows: 1
   :widths: 5 17 30 8 18 22

   * - Step
     - Action
     - TAP states
     - TCK
     - TMS
     - TDI and TDO
   * - 1
     - Reset the TAP
     - any state to Test-Logic-Reset, by ``trst_n`` low with ``tms``
       high, or by TMS 1 on five edges
     - 0 or 5
     - 1
     -
   * - 2
     - Go to idle
     - Test-Logic-Reset to Run-Test/Idle
     - 1
     - 0
     -
   * - 3
     - Load MBIST_RUN
     - Run-Test/Idle, Select-DR-Scan, Select-IR-Scan, Capture-IR, Shift-IR
       (four shifts), Exit1-IR, Update-IR, Run-Test/Idle
     - 10
     - 1 1 0 0, 0 0 0 1, 1 0
     - TDI 0 1 0 0 and TDO 1 0 1 0 on edges 5 to 8
   * - 4
     - Wait
     - Run-Test/Idle
     - 1,260 or more
     - 0
     -
   * - 5
     - Load MBIST_STATUS
     - as in step 3
     - 10
     - as in step 3
     - TDI 1 1 0 0 and TDO 1 0 1 0 on edges 5 to 8
   * - 6
     - Read MBIST_STATUS
     - Run-Test/Idle, Select-DR-Scan, Capture-DR, Shift-DR (40 shifts),
       Exit1-DR, Update-DR, Run-Test/Idle
     - 45
     - 1 0 0, 0 on 39 edges, 1, 1 0
     - TDO bits 0 to 39 on edges 4 to 43, TDI free

The run starts at the 10th edge of step 3, the rising edge that leaves
Update-IR. Capture-DR takes the status at the 3rd edge of step 6. From step
2 to the end the procedure takes 1,326 TCK cycles, 26.5 us at 50 MHz. To
poll instead of waiting, repeat step 6 until bits 4:0 read 11111. Then, for
a pass, every fail bit must be 0. Afterwards the host reloads the window
memories and both weight banks over the register ring and resets the core
before streaming, because the memories hold test data. The specification
(*Aoede-DBE specification*, section "TAP and memory BIST") gives what a
second start or a reset does during a run.

The wait follows from the RTL. The start toggle crosses into ``core_clk``
through two synchronizer stages and two more registers, and the top engine
begins its first access within five core cycles of the edge that leaves
Update-IR. It issues 28,160 accesses without a gap and sets its done bit
two cycles after the last one, at most 28,167 core cycles after that edge.
The done bit then takes two ``tck`` edges through its synchronizer, so
Capture-DR must come at least 28,170 core cycles and three TCK cycles after
the start. At 1.125 GHz and 50 MHz the 1,260 TCK cycles of step 4 cover
this with about 20 TCK cycles to spare, and at another core frequency the
wait is still 28,170 core cycles and three TCK cycles. The slices finish
first, 14,088 core cycles after the start, after which the status reads
0x000000001E.

Expected status
~~~~~~~~~~~~~~~

A run that passes reads 0x000000001F, which leaves ``tdo`` as five 1s and
then 35 0s. Before any run after a reset it reads 0x0000000000. When one
memory alone fails, its bit below is set as well, and bit *b* is the
(*b* + 1)th bit out of ``tdo`` in step 6. The last column gives the value
read, written with bit 39 first. Every instance path continues with
``.u_sram.g_SIZE.u_macro``, where ``SIZE`` is the memory's size.

=== ================================= ======= =========================================== ============
Bit Memory                            Size    Instance                                    MBIST_STATUS
=== ================================= ======= =========================================== ============
5   Window tap 0                      256x64  ``u_datapath.u_window.g_tap[0]``            0x000000003F
6   Window tap 1                      256x64  ``u_datapath.u_window.g_tap[1]``            0x000000005F
7   Window tap 2                      256x64  ``u_datapath.u_window.g_tap[2]``            0x000000009F
8   Weights A, bank 0                 256x128 ``u_datapath.u_combiner_a.g_bank[0]``       0x000000011F
9   Weights A, bank 1                 256x128 ``u_datapath.u_combiner_a.g_bank[1]``       0x000000021F
10  Weights B, bank 0                 256x128 ``u_datapath.u_combiner_b.g_bank[0]``       0x000000041F
11  Weights B, bank 1                 256x128 ``u_datapath.u_combiner_b.g_bank[1]``       0x000000081F
12  Accumulations USB, first channel  256x128 ``u_datapath.u_accumulator_usb.g_macro[0]`` 0x000000101F
13  Accumulations USB, second channel 256x128 ``u_datapath.u_accumulator_usb.g_macro[1]`` 0x000000201F
14  Accumulations LSB, first channel  256x128 ``u_datapath.u_accumulator_lsb.g_macro[0]`` 0x000000401F
15  Accumulations LSB, second channel 256x128 ``u_datapath.u_accumulator_lsb.g_macro[1]`` 0x000000801F
16  Slice 0 tap delay 0               256x64  ``u_slice0.u_pfb.g_delay[0]``               0x000001001F
17  Slice 0 tap delay 1               256x64  ``u_slice0.u_pfb.g_delay[1]``               0x000002001F
18  Slice 0 FFT stage 1               256x32  ``u_slice0.u_fft.u_stage1``                 0x000004001F
19  Slice 0 FFT stage 2               128x64  ``u_slice0.u_fft.u_stage2``                 0x000008001F
20  Slice 0 reorder bank 0            256x32  ``u_slice0.u_reorder.g_bank[0]``            0x000010001F
21  Slice 0 reorder bank 1            256x32  ``u_slice0.u_reorder.g_bank[1]``            0x000020001F
22  Slice 1 tap delay 0               256x64  ``u_slice1.u_pfb.g_delay[0]``               0x000040001F
23  Slice 1 tap delay 1               256x64  ``u_slice1.u_pfb.g_delay[1]``               0x000080001F
24  Slice 1 FFT stage 1               256x32  ``u_slice1.u_fft.u_stage1``                 0x000100001F
25  Slice 1 FFT stage 2               128x64  ``u_slice1.u_fft.u_stage2``                 0x000200001F
26  Slice 1 reorder bank 0            256x32  ``u_slice1.u_reorder.g_bank[0]``            0x000400001F
27  Slice 1 reorder bank 1            256x32  ``u_slice1.u_reorder.g_bank[1]``            0x000800001F
28  Slice 2 tap delay 0               256x64  ``u_slice2.u_pfb.g_delay[0]``               0x001000001F
29  Slice 2 tap delay 1               256x64  ``u_slice2.u_pfb.g_delay[1]``               0x002000001F
30  Slice 2 FFT stage 1               256x32  ``u_slice2.u_fft.u_stage1``                 0x004000001F
31  Slice 2 FFT stage 2               128x64  ``u_slice2.u_fft.u_stage2``                 0x008000001F
32  Slice 2 reorder bank 0            256x32  ``u_slice2.u_reorder.g_bank[0]``            0x010000001F
33  Slice 2 reorder bank 1            256x32  ``u_slice2.u_reorder.g_bank[1]``            0x020000001F
34  Slice 3 tap delay 0               256x64  ``u_slice3.u_pfb.g_delay[0]``               0x040000001F
35  Slice 3 tap delay 1               256x64  ``u_slice3.u_pfb.g_delay[1]``               0x080000001F
36  Slice 3 FFT stage 1               256x32  ``u_slice3.u_fft.u_stage1``                 0x100000001F
37  Slice 3 FFT stage 2               128x64  ``u_slice3.u_fft.u_stage2``                 0x200000001F
38  Slice 3 reorder bank 0            256x32  ``u_slice3.u_reorder.g_bank[0]``            0x400000001F
39  Slice 3 reorder bank 1            256x32  ``u_slice3.u_reorder.g_bank[1]``            0x800000001F
=== ================================= ======= =========================================== ============

Simulations
-----------

Three kinds of simulation run on the layout netlists, with the kit's cell
models (without their timing), the project's memory models, and every
register and memory starting unknown. The kit has models of its RVT cells
only, so the LVT and SLVT cells, which have the same function, are
simulated on them. They cover what sign-off does not: the chains are traced
by shifting, the BIST is run through the TAP, and the control outputs are
checked for unknowns after reset. Each reports the netlist it read, with
its checksum and the commit whose sources built it.

================================ ===============================================================
Command                          What it does
================================ ===============================================================
``make scan-sim LEVEL=L``        Shifts a random preamble of each chain's own, 0011 repeated,
                                 its complement and a random load through every chain at
                                 10 ns with ``test_mode`` = ``scan_en`` = 1. Each chain must
                                 return its own input after exactly its recorded length with
                                 the polarity of its flop count, and every flop must then hold
                                 the bit that the recorded order puts there.
``make mbist-sim``               Runs the procedure above through the TAP of the top's
                                 netlist (see *Memory BIST runs* below).
``make four-state LEVEL=L``      Holds every reset for 100 ns, then streams known samples for
                                 one spectrum more than reach the output, and checks that no
                                 control output is unknown after the reset (``sb_valid``,
                                 ``flag_frame_out``, ``flag_noise_out``, ``ring_out_valid``,
                                 ``tdo_en`` at the top; ``chan_valid``, ``chan_first``,
                                 ``bist_done`` at the slice).
``make dft-self-test``           Runs each check on a bad input that it must fail: a slice
                                 netlist copy with one chain broken, two flops of another
                                 swapped and an inverter added to a third; a BIST run with a
                                 fault judged as fault-free; and a slice run with its reset
                                 never asserted.
================================ ===============================================================

Each level's newest netlist is taken, its ``final.v`` when the flow has
written one, else ``eco.v`` or ``route.v``. The top always runs with the
slice's ``final.v``. The scripts stop when the top was laid out against
other slice views than those written with that netlist, and when a netlist
is older than its build stamps, which happens while a stage is being
rebuilt. ``BUILD=DIR`` points them at another build folder.

Results
~~~~~~~

In spin-22 ``make signoff`` ran the scan, BIST and four-state simulations
on the final netlists of release 2.1, and every one passed. ``make
dft-self-test`` is not one of the checks of ``make signoff`` and was not
run on these netlists, so the table has no row for it. Its last run was
on release 1.0's netlists (release-3).

=============================== ========================================================
Run                             Result
=============================== ========================================================
scan-sim, slice                 pass in 2 s: 12 chains, 631 flops in chains 0 to 10
                                (inverting) and 630 in chain 11, as recorded, no flop
                                out of order, 2,039 shift cycles
scan-sim, top                   pass in 9 s: 48 chains, 737 flops in chains 0 to 4
                                (inverting) and 736 in chains 5 to 47, as recorded, no
                                flop out of order, 2,361 shift cycles, and 49 lockup
                                latches found by name where the records need them (two
                                in chain 44)
four-state, slice               pass in 1 s: 3,022 core cycles, ``chan_valid``,
                                ``chan_first`` and ``bist_done`` known from 1.8 ns
four-state, top                 pass in 5 s: 8,151 core cycles, ``tdo_en`` known from
                                0.9 ns, ``sb_valid``, ``flag_frame_out`` and
                                ``flag_noise_out`` from 2.7 ns, ``ring_out_valid``
                                from 13.3 ns, one ring response of 8 bytes
=============================== ========================================================

The reports are in ``dft/`` under the build folder.

Memory BIST runs
~~~~~~~~~~~~~~~~

``make mbist-sim`` runs the procedure on the top's netlist, with the
slice's netlist inside, at a ``core_clk`` period of 888.88 ps and TCK at
50 MHz. Each run reads IDCODE after reset, the instruction register's
capture and IDCODE again, and MBIST_STATUS before the start, then starts
the BIST and reads MBIST_STATUS after every 100 TCK cycles in
Run-Test/Idle, about every 2.9 us. Faults are stuck bits on the read side
of the memory models, planted through their fault package. There are nine
runs, at most four at a time:

* ``none`` has no fault and must end with every done bit set and no fail
  bit (0x000000001F).
* ``slice`` and ``top`` each hold one stuck bit, bit 5 of word 77 of slice
  2's FFT stage 2 stuck at 1 and bit 100 of word 200 of weights B bank 1
  stuck at 0.
* ``set1`` to ``set6`` each plant one stuck bit in every memory of a set.
  Set run *k* takes the memories whose position in MBIST_STATUS, counted
  from 1, has bit *k* set, so each of the 35 memories is faulty in one to
  five set runs and clean in the others, and no two memories fail in the
  same runs. Each fault sits at the first word, the middle word (half the
  depth) or the last word, stuck at 0 or at 1, and every memory size meets
  all six combinations. Only bits that the BIST compares are used (bits
  35:0 of FFT stage 2).

A run passes when MBIST_STATUS reads exactly the five done bits and the
fail bits of its set. The script checks its own plan before it simulates
(every memory faulty in one set run and clean in another, no two alike,
every position and polarity present), and the report lists each run's
faults with the expected and read status.

====== ======== =============== ==============
Run    Memories Expected        Read
====== ======== =============== ==============
none   0        0x000000001F    0x000000001F
slice  1        0x008000001F    0x008000001F
top    1        0x000000081F    0x000000081F
set1   18       0xAAAAAAAABF    0xAAAAAAAABF
set2   18       0xCCCCCCCCDF    0xCCCCCCCCDF
set3   16       0x0F0F0F0F1F    0x0F0F0F0F1F
set4   16       0x0FF00FF01F    0x0FF00FF01F
set5   16       0x0FFFF0001F    0x0FFFF0001F
set6   4        0xF00000001F    0xF00000001F
====== ======== =============== ==============

In spin-22 ``make signoff`` ran all nine on the final netlists of release
2.1, and every run read IDCODE 0x3AED0001 and the status in the table, in
19 s in all. In every run the slices' done bits were first set at the read
14.7 us after the start, and the top's at the read 26.3 us after it, not
yet at 23.4 us. Over the set runs, stuck-at-0 falls on the first, middle
and last word 17, 15 and 15 times and stuck-at-1 15, 13 and 13 times.

The self-test judges the ``slice`` run as if it had no fault and ``set1``
as if window tap 1 were also faulty, and passes only when both fail on
exactly that bit. The faults are single stuck bits in one word. Coupling,
address-decoder and write-side faults are not tried, and no fault is put in
bits that the BIST does not compare.

What these runs do not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The simulations have no delays, so they show the chains' connection, order
and polarity but not shift timing. Hold through the lockup latches and
across the slice boundary is left to sign-off's ``shift`` mode, and so is
the speed of the BIST paths in ``mbist``. No capture cycle was simulated
and no ATPG pattern was generated or run.

Testbench checks
----------------

Both testbenches compare every channel of every valid spectrum with the
reference model. The checks below were added after the first full pass,
for the FLAGS register and where the sign-off run's mutant draw left
survivors.

Slice testbench
~~~~~~~~~~~~~~~

Split rounding (run ``rounding``)
  The split subtracts its twiddle product from 2^14 A and rounds by 15
  bits, so a product bit below bit 14 shows only in a channel whose sum lies
  within that bit's weight of a rounding step. Random spectra reach such a
  channel for a given bit in about one channel in 32,768, which is why a
  lost bit 6 of the imaginary product went unseen. The run now begins with
  eight frames aimed at these products. Six carry one sample pair at
  positions 0 and 1, with coefficient 2048 and schedule 0, so every FFT bin
  takes that pair's value and each product is wr or abs(wi) times twice its
  imaginary part. The generator chooses the samples so that, for every bit
  j from 1 to 13 of the real and of the imaginary product, some channel's
  product has j as its only bit below bit 14 and lies exactly 2^j below a
  step, and so that one channel sits exactly on a step. Two frames found by
  a random search over the model do the same for bit 0. The run fails on
  each of the 68 copies of the RTL with one of bits 0 to 16 of either
  product held at 0 or at 1. The earlier cases caught 56 of them.

Frames of one sample (runs ``realign_early`` and ``realign_late``)
  ``realign_early`` ends with pulses in two consecutive cycles, one sample
  before a frame would end, so a frame of 1,023 samples is followed by one
  of 1 sample. ``realign_late`` ends with a frame of 33 samples after a full
  one, followed by a frame of 1 sample. The bench also drops the frame
  before a frame that a realignment ended after 33 samples or fewer, as the
  specification says. Either run fails if the slice emits ``chan_first``
  for the frame of 1,023 samples or for the full frame before the frame of
  33 samples.

``chan_ovf`` in every cycle (all runs)
  The specification allows ``chan_ovf`` only with channel 257. The bench
  also requires ``chan_ovf`` = 0 in reset, on the cycles between channels
  and between spectra, and ``chan_valid`` = 0 between spectra. Each part
  was seen to fail on a copy of the RTL with a fault added for it.

Top testbench
~~~~~~~~~~~~~

``flags``
  The streams carry a quiet frame at FFT_SHIFT 0 with every window and
  weight word loaded. Then each stream in turn is driven at full scale
  while the other three stay quiet. After each change, FLAGS must read
  exactly the word that the reference model gives for the spectra that
  leave valid. That word holds the slice's own bit and the combiner bit of
  the polarization the crossbar sends the slice to. After an integration of
  two spectra the accumulator bits are added. The crossbar settings and
  ACC_SHIFT of the four cases were picked with the model so that each
  combiner bit and each accumulator bit is set without its partner in some
  case, and slice 1 saturates while the crossbar selects only slices 0 and
  3. The quiet frames leave FLAGS at 0 through an integration with
  ACC_SHIFT 0. The run then writes 0, ones in the unused bits and single
  bits, and checks that exactly the bits written with 1 clear. While slice
  0 keeps saturating, it clears the slice bit whenever a read shows it, and
  each read is checked against the cycles at which channel 257 left with
  ``sb_valid`` = 1. One full-scale frame whose spectra an FFT_SHIFT write
  makes invalid must set nothing, and a core reset must clear every bit.

``review``, STATUS about frame starts
  At its end the run writes FFT_SHIFT 20 times, each write 300 cycles into
  a frame, and reads STATUS once about each of the next five frame starts,
  where the count of invalid spectra to come is 5, 4, 3, 2 and 1. For these
  reads ``ring_clk`` is held low and released a quarter period after a
  falling edge of ``core_clk``, so a read reaches the core a fixed number of
  cycles after its release. Over the 20 writes the reads are aimed so that
  the access falls in each cycle from 15 before to 4 after every one of the
  five frame starts. Each read must lie between the counts that the events
  before it allow, so the count may neither rise without an event nor fall
  before an invalid spectrum leaves. A count that fell by one for a single
  cycle at a frame start fails the read at offset 0.

``crossbar``, frames of one sample
  After the late and early pulses, the run sends pulses in two consecutive
  cycles one sample before a frame ends (a frame of 1,023 samples, then one
  of 1 sample), pulses 33 and 34 samples into a frame after a full one,
  three pulses from 33 samples on, and a pulse one sample after an agreeing
  pulse. An integration of eight spectra runs across the first case, whose
  first pulse cuts a spectrum that it has accepted, and it must still end
  with the model's sums. After each case the outputs are checked as for
  any realignment, STATUS must count every pulse as a realignment, and the
  alignment bits of FLAGS must stay 0 with the RTL's prediction assertions
  on.

``restart``
  The core is reset three times while samples stream: in mid-frame, two
  samples before a frame ends, and just after a frame starts. The first
  valid spectrum after each reset must match the model bit for bit, with
  schedules that shift in different stages (0x152, the reset value 0x1FF,
  and 0x0AD written while streaming). A write during a reset must be
  answered ERROR, and the alignment bits must stay 0.

``test_mode``
  With ``test_mode`` = 1, a request sent whole while ``ring_rst_n`` is low
  must be ignored, and a request that starts two idle cycles after
  ``ring_rst_n`` rises must be answered, which the synchronizer's delay
  would not allow in functional mode. A core reset in test mode must return
  the registers to their reset values.

``bist_stream``
  BIST runs twice while samples stream, and the core is not reset after
  either run. Each run has a stuck bit in the same memory of all four
  slices (FFT stage 2, then tap delay 1), and exactly those four fail bits
  must be set. The spectra after each run must be invalid, and STATUS must
  count them. FLAGS must stay 0 although the slices have dropped frames,
  because the alignment check is off until the next core reset.

The ``ring`` run also reads FLAGS at reset and after writing ones, and uses
0x000A and 0x000F as unmapped addresses. ``workload`` clears FLAGS once its
calibration weights are active and expects 0 at its end. ``crossbar``
expects the alignment bits to stay 0 after a missing frame pulse, a frame
of 5 samples and one of 1,000 samples, as well as after the frames of one
sample above.

Seven faulty copies of the FLAGS logic were run through the ``flags`` run:
a write that clears every bit, slice bits swapped, accumulator bits
swapped, bits set by invalid spectra, combiner bits set off channel cycles
and no reset of FLAGS all failed it. The seventh, a clear that wins over an
event in the same cycle, passes the testbench, since that cycle cannot be
aimed at from the ports; it rests on the RTL's assertion. The accumulator
bit is reached only through a saturated sum, never through a product
saturated after its shift.

No run of the sign-off testbench makes a single slice fall out of step,
because the four slices share their reset and frame inputs and the
testbench does not force signals inside the design. ``make align-glitch``
(``tests/align``) does that in a testbench of its own: it puts one slice out
of step by forcing that slice's ``samp_frame`` or ``rst_n`` input for one
cycle, with only the RTL's prediction assertions switched off, and reads
FLAGS over the ring. For each slice and both kinds of glitch, FLAGS holds
exactly that slice's alignment bit and no saturation bit beyond the control
run's. A write of 1 clears the bit and it stays clear, and a glitch after a
BIST run sets nothing until the next core reset. The ten cases run in about
11 s on four threads, and they failed on copies of the RTL whose alignment
bits never set, were swapped between slices 0 and 1, were not stopped by
BIST, or ignored a write of 1. Each slice is glitched at one position only,
and the cases run on the RTL, not on a netlist.

Surviving mutants
~~~~~~~~~~~~~~~~~

Five mutants survived the draws of the sign-off runs of spin-22, and one
more of the top's was set aside by sign-off's own rule. Three change no
output in functional mode (98 and 27 of the slice, 0 of the top).
Two change outputs only where the specification leaves them free at the top
(100, which only invalid spectra show and the slice testbench catches, and
25, a BIST end one cycle earlier).


``u_split.out_last`` inverted (slice, control mutant 98)
  The inverted output also feeds the register's hold path, so between loads
  the register toggles every cycle. ``out_last`` is loaded three cycles
  after ``pair_valid`` and read only four cycles later, with the pair's
  second channel. The three toggles and the inverted read give back the
  loaded value. A difference would need two ``pair_valid`` pulses less than
  four cycles apart, and the reorder never makes them: it reads a pair only
  when its count is 1 mod 4, and a restart drops the read in flight. A
  k-induction proof of the reorder and split, with the memories' read data
  and every FFT output as free inputs and the mutant's register beside the
  original, shows ``chan_ovf`` equal in every cycle after reset. The same
  proof fails when ``pair_valid`` comes from a free input, or when only the
  read is inverted.

``g_position[5].position[6]`` stuck at 1 in the schedule load (slice, mutant 27)
  FFT stage 5 then also takes its scaling bits from stage 4 at position
  447, 64 slots before its own load at 511. Stage 4 loads 35 slots before
  stage 5 does, so at that moment it still holds the schedule that stage 5
  already took, and the extra load writes the same value. They can differ
  only in the 64 slots before stage 5's first load after its counter is
  reloaded, at a realignment or at the first frame after reset. Stage 5
  then holds words that entered before that frame start, and the FFT emits
  nothing until the new frame's first word leaves. The original and the
  mutated slice were run side by side, with every output compared in every
  cycle, from registers at 0, with the schedule changed with every frame
  and at random times within frames, a realignment after each of the 1,023
  positions of a frame and 400 double realignments at random offsets. No
  output differed, while stage 5's schedule bits did in thousands of
  cycles. This sweep is not exhaustive over all inputs, and it holds no
  BIST run.

``g_position[3]`` steps while ``phase`` is low (top, mutant 0, ``u_slice3``)
  Stages 2 to 9 load their position counters a cycle after the frame
  start, which clears ``phase``, so every load falls in a cycle with
  ``phase`` low and is followed by one with ``phase`` high, after which
  ``phase`` alternates until the next load. The original counter steps
  after each cycle with ``phase`` high and the mutant's after each with
  ``phase`` low, so the two hold the same value whenever ``phase`` is high.
  Stage 3's counter is read only then: bit 6 by the flop stage on the
  half-rate clock, whose edges end the cycles with ``phase`` high, and the
  whole counter by the schedule load, which is gated by ``phase``. Before
  the first load after a reset the mutant is one step ahead, but the filter
  bank starts a frame as the reset ends and the load follows within three
  cycles with ``phase`` high, while both counters are below 4. The sweep
  described for mutant 27, run on this mutant, gave no differing output in
  12.2 million cycles, while stage 3's counter differed in 6.1 million
  (4,269 of them with ``phase`` high, all just after a reset). The same
  change to stage 1's counter, which loads in the frame start's own cycle,
  differs at once. This holds with ``scan_en`` = 0. In shift the half-rate
  clock runs every cycle, and a capture cycle on the netlist would see the
  change, but the RTL has no scan chains.

Bit 5 of ``g_position[6]``'s next value inverted outside reset (top, control mutant 100, ``u_slice2``)
  The change is on the reset multiplexer's other input, not on the reset
  value, so the load, the step and the hold all come out with bit 5
  inverted. While ``phase`` is high the counter then reads 32 more than the
  original's, and stage 6 takes its scaling bits from stage 5 32 slots
  early, 15 slots before stage 5 takes the new frame's. Stages 6 to 9 then
  scale each frame with the schedule of the frame before. At the slice's
  ports this is a real fault, and the slice testbench's ``schedule``,
  ``arith`` and ``rounding`` runs fail on a copy with the change. At the
  top the slices' schedule changes only at a write to FFT_SHIFT or at a
  core reset. Both are invalidating events, and the one frame scaled with
  the old schedule is the frame in progress at the event or the next one,
  so its spectrum is invalid. A realignment that drops a frame in between
  is an event itself. The mutant thus changes ``sb_*`` data only while
  ``sb_valid`` = 0, which the specification leaves free, and no test of the
  top can catch it. A sweep of the slice under the top's rule (24-frame
  scenarios with schedule changes and realignments at random, and spectra
  marked invalid as the top marks them) found no difference in 2,805 valid
  spectra over 10.6 million cycles, while the mutant changed 1.36 million
  cycles outside them. A copy in which stage 6 never takes a schedule
  differed in valid spectra.

``bist_q`` held in reset (top, mutant 25, ``u_datapath.u_frame_ctrl``)
  The original keeps ``invalidate`` high until the second cycle after the
  top engine's ``active`` falls, and the mutant only until the first. The
  frame records differ only when a frame starts in exactly that second
  cycle. The original then counts the end of the run in the new frame and
  the mutant in the frame that has just ended, so the mutant leaves the
  spectrum of the ``TAPS`` + 1st frame after the new one valid, and STATUS
  shows one invalid spectrum fewer to come. For every alignment the
  mutant's ``invalidate`` is the original's for a run one cycle shorter. No
  port fixes that cycle. MBIST_RUN starts a run at Update-IR, and the start
  crosses from ``tck`` into ``core_clk`` through a synchronizer between
  asynchronous clocks, so a run's first and last cycles move by a cycle
  against ``flag_frame_in`` from run to run. The specification gives no
  latency from Update-IR to the engines. The mutant's invalid spectra are
  those the specification gives for a run that ended one cycle earlier,
  which the ports cannot tell apart, and the top testbench accepts both
  because it places the end of a run between its last STATUS read showing
  BIST running and the first showing none. The procedure also resets the
  core after a run, which clears the difference. A testbench of the frame
  and spectrum control, original and mutant side by side, ended a run at
  each of the 1,024 positions of the frame counter. What reaches the top's
  ports (``sb_valid``, ``sb_chan``, ``flag_frame_out``, ``flag_noise_out``
  and the invalid count of STATUS) differed only for the run that ended at
  position 1,022, by one valid spectrum, and never when the original's run
  was one cycle shorter.

``make equivalent-mutants`` (``tests/mutants``) repeats the proof, the
sweeps and the frame control check in about a minute on four threads (56 s
at commit 2776e6e). Its controls must fail: the proof with ``pair_valid``
free or only the read inverted, schedule bit 6 of stage 5 stuck at 0, stage
1's counter stepping while ``phase`` is low, stage 6 never taking a
schedule, and the frame control's run of the same length. The target fails
when any run, control included, does not give its expected result. CI runs
it.
