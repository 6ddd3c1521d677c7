Test
====

Aoede-DBE is tested through two structures. Full scan covers every flip-flop
of the ``core_clk`` and ``ring_clk`` domains in 48 chains at the top, and an
IEEE 1149.1 TAP starts a march C- test of all 35 memories at core speed and
reads back one pass or fail bit per memory. This page gives the test
engineer what the tester needs (chains, ports, modes, TAP instructions and
the BIST procedure) and what the netlist simulations of both have shown.

Scan chains
-----------

The slice is hardened once and placed four times, so its 12 chains are the
same in every copy. Each of the 48 top chains starts inside a slice and ends
in the top's own logic. Top chain *k* enters on ``scan_in[k]``, runs through
chain *k* mod 12 of slice ``u_slice``\ *k*/12 (integer division), passes a
lockup latch and continues through a run of about 104 of the top's own scan
flip-flops to ``scan_out[k]``. For example, top chain 29 is chain 5 of
``u_slice2`` followed by the top's run of chain 29.

========== ======== ======================= ==============================
Level      Chains   Flops a chain           Flops in all
========== ======== ======================= ==============================
dbe_slice  12       630 (chains 10, 11) or  7,570
                    631 (chains 0 to 9)
dbe_top    48       734 (chains 20 to 47)   35,252 (4 x 7,570 in the
                    or 735 (chains 0 to 19) slices, 4,972 of the top)
========== ======== ======================= ==============================

The longest and shortest top chains differ by one flop, which is 0.14% of
the longest. Chains are ordered by placement, so a chain wanders through
whatever logic lies along its band of the die and the order has no
functional meaning.

The full order is in ``doc/scan_chains.csv``, which
``scripts/scan_chain_table.py`` writes from the stitching records and the
netlists (``make scan-chains``). It has one row for each flop, with its
level, chain, position counted from the chain's scan input, instance name,
clock, and the lockup latch in front of it, if any. Slice rows are numbered within
the slice chain. Top rows are numbered within the whole top chain, so the
first top row of a chain follows the last row of its slice chain.

Every scan flip-flop is an ``SDFH`` cell, which stores the bit at its scan
input but has only an inverted output, so every flop inverts the chain. A
chain of odd length therefore returns the complement of what went in, and
the chains of 631 and 735 flops invert while those of 630 and 734 do not.
Synthesis keeps every register's polarity, so the stored bit is the
register's value. To load the value *v* into the flop at position *i*, the
bit that enters the chain *i* + 1 shift cycles before the end must be *v*
for even *i* and the complement of *v* for odd *i*. For example, the last
bit shifted in lands unchanged in the flop at position 0.

Flops outside the chains
~~~~~~~~~~~~~~~~~~~~~~~~

Seventy-five flip-flops of the top are not scanned. The TAP and the BIST
start and status logic on ``tck`` (67 flops) must keep working while the
chains are loaded, and the two reset synchronizers (8 flops) reset
asynchronously. The slice has no flop outside its chains.

Lockup latches
--------------

A negative-level latch (``DLLx1`` or a larger drive chosen by the layout)
sits wherever a chain passes from one clock tree to another. It is
transparent while its clock is low and adds no shift cycle and no inversion.
The slice has one clock tree and no latch. The top has 49:

===================== ============ =================================================
Where                 Latches      Clock of the latch
===================== ============ =================================================
Slice to top          48           ``core_clk`` at the slice's clock pin, in front of
                                   the first flop of every top run (``scan_lockup_K_0``)
Core to ring          1            ``core_clk``, in chain 44 between positions 723 and
                                   724 (``scan_lockup_44_93``)
===================== ============ =================================================

Chain 44 is the only chain that holds ``ring_clk`` flops. Its last ten flops
(positions 724 to 733) are clocked by ``ring_clk``, so in ``shift`` both
scanned clocks must come from one tester clock in phase.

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

============ ============ ========= ======================================================
Mode         test_mode    scan_en   Clocks
============ ============ ========= ======================================================
shift        1            1         ``core_clk`` and ``ring_clk`` at 100 MHz from one
                                    tester clock, in phase
capture      1            timed     functional periods, at speed, from the chip's clock
                                    controller
============ ============ ========= ======================================================

In ``shift`` the scan ports are timed to half the shift period. ``scan_in``
must not change before a rising edge and must be settled 5 ns after it,
and ``scan_out`` is valid from 5 ns after the rising edge that shifted it
until the next rising edge. The tester therefore drives in the
first half of the period and strobes in the second. ``tck`` keeps its 50 MHz
in every mode, and the TAP, which is outside the chains, keeps working while
they are loaded.

TAP
---

The TAP has a 4-bit instruction register, captures 0101 in Capture-IR, and
selects IDCODE in Test-Logic-Reset (after ``trst_n`` or five ``tms`` ones).
Data registers are shifted least significant bit first. ``tdo`` and
``tdo_en`` change on the falling edge of ``tck``, and ``tdo_en`` is 1 only
in Shift-IR and Shift-DR.

============== ====== ================ ===================================================
Instruction    Code   Data register    Capture-DR and Update
============== ====== ================ ===================================================
IDCODE         0001   32 bits          captures 0x1AED0001
MBIST_RUN      0010   1 bit            Update-IR starts every BIST engine; captures 0
MBIST_STATUS   0011   40 bits          captures the done and fail bits
BYPASS         1111   1 bit            captures 0; every code not listed selects it too
============== ====== ================ ===================================================

The layout of MBIST_STATUS (done bits 4:0 for the top engine and slices 0 to
3, then one fail bit per memory) and the memory order are in the interface
document (*Aoede-DBE interface*, section "TAP registers"). The register is 40
bits long with ``TAPS`` = 3.

Memory BIST
-----------

Each slice has a march C- engine for its six memories and the top has one
for its eleven. All engines start together and test their memories one
after another at core speed, with all-zero and all-one words. A memory of
*N* words takes 10 *N* cycles, so a slice needs 14,080 core cycles (12.5 us
at 1.125 GHz) and the top's engine, which decides the run, 28,160 (25.0 us).

To run it:

1. Run ``core_clk`` at speed with ``test_mode`` and ``scan_en`` at 0, and
   release ``core_rst_n`` and ``trst_n``. A start given while the core is
   in reset is dropped.
2. Shift 0010 (MBIST_RUN) into the instruction register. The run starts at
   Update-IR.
3. Load MBIST_STATUS and read it until the five done bits are set, or wait
   at least 25 us and read it once.
4. Expect every fail bit to be 0. A fail bit is read only once its engine's
   done bit is set, so a memory that has not been tested never reads as
   failed.
5. Reload the window memories and both weight banks over the register ring
   and reset the core before streaming, because the memories now hold test
   data.

The specification (*Aoede-DBE specification*, section "TAP and memory
BIST") gives what a second start or a reset does during a run.

============================== ========================= =================
Case                           MBIST_STATUS (40 bits)    Set bits
============================== ========================= =================
After reset, before any run    0x0000000000              none
Run passed                     0x000000001F              4:0
Slice 2 FFT stage 2 failing    0x008000001F              4:0 and 31
Weights B bank 1 failing       0x000000081F              4:0 and 11
============================== ========================= =================

Simulations
-----------

Three simulations are run on the layout netlists, with the kit's cell
models (without their timing), the project's memory models, and every
register and memory starting unknown. The kit has models of its RVT cells
only, so the LVT and SLVT cells, which have the same function, are
simulated on them. They cover what sign-off does not: the chains are traced
by shifting, the BIST is run through the TAP, and the control outputs are
checked for unknowns after reset. Each reports the
netlist it read, with its checksum and the commit whose sources built it.

================================ ===============================================================
Command                          What it does
================================ ===============================================================
``make scan-sim LEVEL=L``        Shifts a random preamble of each chain's own, 0011 repeated,
                                 its complement and a random load through every chain at
                                 10 ns with ``test_mode`` = ``scan_en`` = 1. Each chain must
                                 return its own input after exactly its recorded length with
                                 the polarity of its flop count, and every flop must then hold
                                 the bit that the recorded order puts there.
``make mbist-sim``               Runs the procedure above on the top at 888.9 ps and 50 MHz
                                 ``tck``: once without a fault, once with a stuck bit in
                                 slice 2's FFT stage 2 and once in weights B bank 1, the faults
                                 set through the memory models' fault package.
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

All runs below read the final netlists of both levels, which the flow
built from commit 33d78a2 in a build folder of its own: the slice's
``final.v`` (sha256 884221aeb95f801a) and the top's ``final.v`` (sha256
3262e2f130480cb7). Commit 82b08d5 changed only the testbench, so the
scripts report these netlists as built from its sources, and
``doc/scan_chains.csv`` was written from the same pair. Commit 5d932e0
changed the datapath, so the netlists of later commits have not been run
yet.

=============================== ========================================================
Run                             Result
=============================== ========================================================
scan-sim, slice                 pass: 12 chains, lengths 630 and 631 as recorded, no
                                flop out of order, 2,039 shift cycles
scan-sim, top                   pass: 48 chains, lengths 734 and 735 as recorded, no
                                flop out of order, 2,351 shift cycles, and 49 lockup
                                latches found by name in the netlist where the records
                                need them
mbist-sim, no fault             pass: IDCODE 0x1AED0001 after reset and after loading it,
                                IR capture 0101, status 0x0000000000 before the run and
                                0x000000001F after, done bits all set when read 26.3 us
                                after the start (reads about every 3 us)
mbist-sim, slice fault          pass: status 0x008000001F, slice 2 FFT stage 2 alone
                                failing (address 77, bit 5 stuck at 1)
mbist-sim, top fault            pass: status 0x000000081F, weights B bank 1 alone failing
                                (address 200, bit 100 stuck at 0)
four-state, slice               pass: 3,022 cycles, all three outputs known after the
                                second rising edge in reset, ``chan_first`` seen
four-state, top                 pass: 8,151 cycles, the core outputs known after the
                                third rising edge in reset, ``ring_out_valid`` after the
                                third ``ring_clk`` edge and ``tdo_en`` at once,
                                ``sb_valid`` first set 6.9 us into the run, one ring
                                response of 8 bytes
dft-self-test                   pass: the three faulty chains failed and no other, the
                                faulty BIST run failed, and without a reset the slice's
                                outputs stayed unknown for 1.4 us (``bist_done``
                                throughout)
=============================== ========================================================

Each run took under a minute. The reports are in ``dft/`` under the build
folder.

What these runs do not show
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The simulations have no delays, so they show the chains' connection, order
and polarity but not shift timing. Hold through the lockup latches and
across the slice boundary is left to sign-off's ``shift`` mode, and so is
the speed of the BIST paths in ``mbist``. No capture cycle was simulated and
no ATPG pattern was generated or run, so stuck-at coverage is unknown. The
BIST runs inject one stuck bit in one memory at a time, in two of the 35
memories, and no coupling or address fault.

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
of 5 samples and one of 1,000 samples.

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

Five mutants survive the sign-off runs' draws. Three change no output in
functional mode (98 and 27 of the slice, 0 of the top). Two change outputs
only where the specification leaves them free at the top (100, which only
invalid spectra show and the slice testbench catches, and 25, a BIST end
one cycle earlier).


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
