Design review
=============

The plan was reviewed twice before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below gives the failing case, its severity, the fix (or why there is
none) and the test or run that covers it. The README says which of those
tests and runs pass at its commit.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lockup latch on ``core_clk`` feeds a ``ring_clk`` scan flip-flop's
       scan input. Its setup check does not depend on ``scan_en``, so in
       ``func`` it is timed between unrelated clocks and fails. In ``shift``
       and ``capture`` the reset bypass feeds the raw reset port to the logic.
     - serious
     - Every path between the asynchronous clocks, scan paths through lockup
       latches included, is bounded by ``set_max_delay
       -ignore_clock_latency`` of one destination period with
       ``set_false_path -hold`` in ``func``, ``mbist`` and ``capture``. In
       ``shift`` both scanned clocks are one tester clock and are timed
       together. Reset ports are bounded in every mode, and the test modes
       get crossing entries of their own.
     - signoff ``constrained`` and ``crossings`` in all four modes
   * - R2
     - A core reset released in step with the frame counter restarts the
       delay-line pointer over old words, so the first spectra are garbage
       but tagged clean, and an integration started at once takes them.
     - serious
     - The end of a core reset, a realignment and every cycle of a BIST run are
       invalidating events: every spectrum that has not begun to leave and
       the next ``TAPS`` + 1 frames' spectra are invalid and never
       accumulated. After BIST the host reloads the window and weights.
     - top bench, core reset run (integration started right after reset)
   * - R3
     - A ring reset during byte 2 of back-to-back messages shifts every later
       message, and a misread hop count of zero executes a random command.
     - serious
     - A message is exactly eight consecutive valid bytes with an idle cycle
       after it. Any other length is dropped, and after its reset the node
       waits for an idle cycle.
     - top bench, ring reset run (mid-message reset, short message, good
       request)
   * - R4
     - A standby weight write between a swap request and the spectrum
       boundary lands in the bank about to go active and is answered OK.
     - serious
     - A swap-pending status bit, and standby writes answered BUSY while it
       is set.
     - top bench, swap run
   * - R5
     - TDO changes on the falling edge, so a budget counted to the next
       rising edge leaves nothing outside.
     - serious
     - ``tdo`` and ``tdo_en`` are timed from the falling edge with half a
       period outside (``set_output_delay -clock_fall``).
     - signoff ``slack`` on the TAP outputs in every mode, and the TAP
       bench checks that TDO changes only after falling edges
   * - R6
     - An on-only integration counted in elapsed spectra adds its first
       spectrum to old sums and sums a number of spectra that depends on
       the start phase.
     - serious
     - The first accepted spectrum writes, the count is of accepted spectra,
       and a read-only counter gives the number accepted.
     - top bench, noise run (on-only and off-only at several phases)
   * - R7
     - Products formed inside one polarization's combiner cannot give
       A times B conjugate.
     - serious
     - Accumulators per sideband take both polarizations: power of A, power
       of B, and A times B conjugate. IF cross power for calibration is
       reached through the crossbar with zero weights.
     - top bench, workload run (calibration and science integrations
       against the model)
   * - R8
     - On a 50 um checkerboard each rail's bumps are 71 um apart, and the
       top's drop was estimated at 2.5 to 3.2% against a 1.8% share.
     - serious
     - Shares of 0.3% (slice) and 2.1% (top); bumps are feed points under
       each pad; straps sized from an IR run at the first top floorplan.
     - signoff ``ir`` at both levels, and the early top IR run in runs/
   * - R9
     - Memories with every pin on one side edge cannot face the logic from
       the south edge without a turn that the placer does not offer.
     - serious
     - Memories stand upright (R0 or MY) with the pin edge facing the logic
       across about 10 um.
     - floorplan check in CI, clean global route
   * - R10
     - A 110 um slice would run at 55 to 61% utilization.
     - serious
     - s = sqrt(area / 0.54) from the scan-inserted netlist, H = 2 s + 37
       um, W = 1.4 H, fixed once ``TAPS`` is set.
     - utilization figure of the floorplan check at global placement
   * - R11
     - A per-channel overflow bit cannot pass the reorder, whose word is
       full.
     - minor
     - ``chan_ovf`` is per spectrum, with its last channel.
     - slice bench, full-scale run; top bench, full-scale run
   * - R12
     - The reorder's read phase has margins of 2 and 6 cycles at pairs 1
       and 255.
     - minor
     - The specification fixes the read phase.
     - slice bench, every channel of consecutive spectra against the model
   * - R13
     - ``TAPS`` is used at both levels.
     - minor
     - One package for both; the window memory count, ``win_coef`` width,
       noise-tag span, BIST width and invalid count follow it.
     - signoff ``design`` at both levels after any change of ``TAPS``
   * - R14
     - Choosing ``TAPS`` by cell count looks like logic added to reach a
       size.
     - none
     - No change: 3 to 5 taps are allowed after trial synthesis, and a tap
       changes the filter's channel isolation, so it serves the function.
     - none needed
   * - R15
     - A core reset between the words of a staging write commits zeros.
     - minor
     - The commit is refused unless every other word was written since the
       last commit, and a reset clears the flags.
     - top bench, core reset run (reset between staging writes)
   * - R16
     - Full-scale cross products overflow a signed 32-bit word at shift 0.
     - minor
     - Every product and sum saturates.
     - top bench, full-scale run at shift 0
   * - R17
     - The top's estimate of 16,000 cells is likely low.
     - minor
     - No change until the first synthesis counts it; the ceiling in the
       limits is twice the estimate.
     - cell count of the first top synthesis in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Messages may come every nine ring cycles with no back-pressure. A
       node that takes a request has its response ready only after the core
       handshake, when the next forwarded message is due, so one of them is
       lost or both merge into a wrong length.
     - serious
     - The node holds up to two messages waiting to leave. The response
       goes into the first free slot and forwarded traffic waits one slot
       behind it; the next request taken frees the slot.
     - top bench, ring traffic run (back-to-back traffic for other nodes
       with a request for this node among it)
   * - S2
     - A write to FFT_SHIFT shortly before a spectrum boundary, followed by
       an integration start, accepts a spectrum whose bins were computed
       partly with the old schedule; a window write leaves a frame filtered
       with mixed coefficients.
     - serious
     - The FFT samples its schedule once per frame and carries it with the
       frame. A write to FFT_SHIFT and a committed window write are
       invalidating events.
     - top bench, configuration run (writes while streaming, then an
       integration)
   * - S3
     - A reset synchronizer's output falls asynchronously into flip-flops
       with synchronous reset. A ring reset just before the edge that raises
       a write request can clear the address registers but not the request,
       and the core then writes a wrong word.
     - serious
     - Each synchronizer is followed by two plain flip-flops, so the reset
       seen by the domain is asserted and released on a clock edge. The
       core samples address and data only once the synchronized request is
       seen, a whole ring cycle after they were set.
     - design (``dbe_reset_sync``); top bench, ring reset run
   * - S4
     - Invalid spectra still pass to the sideband outputs with nothing to
       mark them, so a receiver takes them as clean.
     - serious
     - ``sb_valid`` stays 0 for every channel of an invalid spectrum,
       including one cut short by a realignment.
     - top bench, resync and reset runs (``sb_valid`` checked on every
       channel)

Review of the first full pass
-----------------------------

Both levels were reviewed again after their first whole sign-off run, from
the reports, the RTL and the project's scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A slice's FFT or split saturates, or a combiner or accumulator
       clips, and nothing reaches the host: ``chan_ovf`` has no load at the
       top, so a science integration can hold clipped data with no mark.
     - serious
     - FLAGS (0x0009) holds a sticky saturation bit per slice, per
       combiner and per accumulator, set only by data that leaves valid or
       is accumulated, and cleared by writing 1; an event in the cycle of a
       clear keeps the bit (*Aoede-DBE specification*, Status flags).
     - model tests; top bench ``flags`` run (each stream at full scale in
       turn, the exact FLAGS word against the model, clears, a quiet run
       that sets nothing); RTL assertion for an event meeting a clear
   * - P2
     - ``chan_valid``, ``chan_first`` and ``chan_index`` have no load at
       the top, so the slice logic behind them serves only simulation
       assertions, and a slice out of step is invisible in silicon.
     - moderate
     - Kept and used: the top registers them with its own prediction and
       sets a per-slice alignment bit in FLAGS where they disagree, from
       the first predicted spectrum after a core reset until a BIST run.
     - top bench ``crossbar``, ``restart`` and ``bist_stream`` runs (no
       bit set without a fault); ``make align-glitch`` (one slice's frame
       or reset input forced for a cycle sets exactly its bit)
   * - P3
     - ``make signoff`` runs the sign-off command, the threshold-voltage
       count and the floorplan checks only, so the scan, BIST, four-state
       and flat-timing results are not part of sign-off.
     - moderate
     - ``make signoff`` runs every own check after the command's whole run
       of each level, one line per check, and fails on any miss; a new
       check holds the slices' register clock arrival to 5% of the period
       from the top's.
     - ``make signoff-self-test``; the release run in the README
   * - P4
     - The README's picture of the top shows outlines only.
     - minor
     - Both pictures are drawn from the merged GDS with placed cells,
       memories, keep-out, upper grid and bumps.
     - ``make readme-picture``
   * - P5
     - ``.ci/run`` ignores a failed package install.
     - moderate
     - Each install step stops the run with the installer's output.
     - runs of a copy with a missing system package and a missing Python
       package, which stopped as they must
   * - P6
     - Synthesis gives 27.9k cells for the slice against a planned 24k, and
       27.2k for the top against 16k, with no account of the difference.
     - minor
     - The specification gives the cells by unit of both levels from a
       synthesis with every module kept, and the planned sizes.
     - ``make -f Makefile -f tools/unit_cells.mk unit-cells``
   * - P7
     - Surviving mutants: a twiddle product bit, a schedule position bit
       and ``u_split.out_last`` in the slice; an FFT phase condition, the
       ring reset's test-mode bypass, a BIST read enable and a datapath
       reset term at the top.
     - moderate
     - New runs and checks in both testbenches; the mutants that no test
       through the ports can catch are argued in *Test*, Surviving mutants.
     - slice ``rounding`` run; top ``test_mode``, ``bist_stream`` and
       ``restart`` runs; ``make equivalent-mutants``

Review of revision 1.1
----------------------

The ring handshake change of revision 1.1 was reviewed by a reader with no
part in it, who had the requirements, the specification and the RTL patch.
The reader worked cases through the patched ring node and core bridge by
hand and in a harness of their own (1,400 random runs of 250 requests with
random ``core_clk`` stops from 0.89 to 120 ns periods, ring resets and core
resets, every node state hit with the clock running and stopped, and a
checker that failed on release 1.0 with the old read's data returned for a
new address). No response answered the wrong request. The cases that held
are: a ring reset in each handshake state with ``core_clk`` stopped and
running, two ring resets in one stop, a ring reset while a response leaves,
a core reset alone in each phase at fast and slow core periods, core and
ring reset together with the clock running and stopped, power-up with both
clocks running and the resets released in either order, the first access
after each reset, the request fields' stability after a stopped clock
restarts with stale synchronizer contents, ``core_clk`` a hundred times
slower than ``ring_clk`` and the reverse, and ``trst_n`` with the new
IDCODE. ``ring_clk`` stops were reasoned only.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The patch changes the IDCODE to 0x2AED0001, but the testbench and the
       documents still expect 0x1AED0001, so the bench's ``resets`` run
       fails two checks, and no run tests the new rule.
     - serious
     - The bench patch of revision 1.1 expects the new IDCODE and adds the
       ``ring_stop`` run, which stops ``core_clk`` at every point of the
       handshake, resets the ring and sends a new request. The documents
       give both IDCODEs.
     - ``ring_stop`` and ``resets`` runs of revision 1.1's bench, which
       sign-off runs on the RTL and the final netlist; ``mbist-sim`` on
       the revision's netlist reads 0x2AED0001
   * - V2
     - The integration notes still ask the chip to keep ``core_clk``
       running through a ring reset, which contradicts the new rule.
     - moderate
     - The integration notes give the revision 1.1 rule and keep the 1.0
       restriction only as the release's.
     - *Integration notes*, Resets
   * - V3
     - VERSION reads the same in both revisions, so the host cannot tell
       over the ring whether the 1.0 restriction applies.
     - minor
     - The specification states that the IDCODE is the only mark of the
       revision, read through the TAP. VERSION stays as released, since
       the revision changes nothing else of the function. Revision 2.0
       answers the finding: VERSION gains a REVISION field in bits 15:8,
       which reads 0x03 (VERSION 0xAED00303) and matches the IDCODE
       version 3 (0x3AED0001), so a host can tell revision 2.0 over the
       ring. Releases 1.0 and 1.1 still read alike (REVISION 0x01).
     - in revision 1.1, no test, a statement of the specification; in
       revision 2.0, the top testbench's ``resets`` run, which compares
       all 32 bits of VERSION read over the ring and of IDCODE read
       through the TAP with the revision's values, and ``mbist-sim`` on
       the final netlist, which reads IDCODE
   * - V4
     - With ``core_clk`` slower than about 60 MHz, or stopped just after a
       core reset ends, the first request can be answered ERROR, because
       the core's side takes a request seen in its first three cycles for
       one raised before the reset ended. This is release 1.0 behaviour.
     - minor
     - Stated in the specification: such a request is answered ERROR,
       changes nothing and can be repeated.
     - the reviewer's runs at 20 and 100 ns core periods; no bench run,
       since the bench keeps the functional period
   * - V5
     - A ring reset alone no longer ends an open handshake, so a random
       power-up state that looks like one stays open until a core reset
       with ``core_clk`` running.
     - minor
     - Stated in the specification. The power-up procedure of the
       integration notes already applies the core reset with both clocks
       running.
     - every bench run starts by that procedure; the netlist's four-state
       run from unknown state
   * - V6
     - The core bridge's comment still says that a request falling during
       its access was dropped by a ring reset. That now happens only on a
       core reset that the core side sees too briefly, and a mutant holding
       ``withdrawn`` at 0 may survive the bench.
     - minor
     - The comment is corrected in the patch. A core reset asserted while
       ``core_clk`` is stopped must be held until the clock has run for two
       ``ring_clk`` periods, as the integration notes ask.
     - sign-off's mutant runs on revision 1.1
   * - V7
     - The bound of 20 ``ring_clk`` cycles of refusal after the clock
       returns holds at the functional core period only (15 to 17 cycles
       measured with 1 to 14 cycle accesses).
     - minor
     - The specification and interface document say "at its functional
       period".
     - ``ring_stop`` measures the longest refusal after the clock returns
