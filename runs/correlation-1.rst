correlation-1: the flow's slack against sign-off's on the routed top
====================================================================

Release 1.0's top eco stage repaired setup with 15 ps more uncertainty than
the constraints give, because sign-off's extraction of the long window read
nets came out about 10 ps slower than the stage's own (``top-route-13``).
We found the cause, made the routed stages time on sign-off's parasitics,
and measured the flow's slack against sign-off's, endpoint by endpoint,
before and after.

How it is measured
------------------

``make timing-correlation`` (``tools/correlation.mk``) opens one layout
session for each mode (func, mbist, shift, capture) and corner (slow,
fast) on the top's eco database, reads that corner's views and the mode's
constraints after extraction, as sign-off does, and writes every endpoint's
worst slack (``scripts/timing_correlation.tcl``). ``scripts/
timing_correlation.py`` compares these with the endpoint lists of a
sign-off run of the same layout (``timing/MODE/CORNER/sta.tsv``), after
checking that each list's worst slack equals the figure in the run's
``report.json`` to 0.1 ps. It prints two tables: the union of each side's
200 worst setup and 200 worst hold endpoints, and every endpoint whose
path begins or ends at a port. The difference is flow minus sign-off, so a
negative figure means the flow reads the path worse than sign-off does.

Both timers read the slices through their Liberty views (sign-off notes
"timed by the project's Liberty views as given, not flat: dbe_slice"), so
slice pins compare directly and no endpoint is left out for lying inside a
slice.

Cause
-----

The timers agree once given the same parasitics: on one window read path
(``host_rdata[2]``, func, SS) the layout tool and OpenROAD read 129.10 and
129.15 ps with sign-off's SPEF, and 148.44 and 148.56 ps with the flow's.
The difference lies in the extraction. Corner, coupling and per-layer
resistance agree (both use the rules file's single model for SS and FF,
coupling grounded at factor 1, M2 to M7 within 0.1%), and M8 and M9 carry
no signal. What differs is the wire model:

* Sign-off's extractor keeps one resistor for each DEF segment with its
  capacitance at the two ends; the layout tool cuts every wire into pieces
  of about 50 ohm. On the 112 um M6 clock trunk ``clknet_4_2_0_core_clk``
  sign-off has one 1,237.7 ohm resistor and 20.05 fF, the flow 30 pieces
  and 17.17 fF, and the wire delay to ``clkbuf_5_5_0/A`` is 21.0 ps against
  15.1 ps.
* Over all nets the flow's capacitance is 7.7% higher, but lower on long
  trunks and data wires (ratio 0.94 to 1.32 between the 1st and 99th
  percentile), and its via resistance 3 to 5% lower.

On ``host_rdata[2]`` the launch clock to the window memory came 15.4 ps
later at sign-off and the data 3.0 ps slower, so the flow was 18.8 ps
optimistic. Across the endpoints it was up to 20.7 ps optimistic and up to
27.8 ps pessimistic, which no fixed margin covers. One timer setting
differed as well: the layout tool takes a gate's inputs that carry one
signal as switching together, where sign-off times them one by one
(``u_accumulator_usb.wdata_q[116]``: 42.45 ps against 51.66 ps).

Fix
---

``extract_for_timing`` (``tools/layout_hooks.tcl``) now writes a DEF of the
database, runs the project's OpenROAD extraction (``scripts/
extract_spef.tcl``, with the kit's rules file and ``setRC.tcl``'s via
resistance, as sign-off runs it) and reads the SPEF; its file equals
sign-off's ``SS.spef`` but for the date and version lines. It then times
gate inputs one by one, and fails if the file leaves out a routed net. The
routed repair's own rounds still extract with the tool's engine (exact, no
longer selective), so the repair ends with up to four rounds on sign-off's
parasitics until setup at the edge-triggered registers, memories and ports
meets its aim and hold meets. The eco stage no longer raises the
uncertainty: it repairs with the constraints' 27 ps and 8 ps and aims
setup at 7 ps and hold at 6 ps (``flow/dbe_top/setup.tcl``).

Before and after
----------------

Before: release 1.0's top (rebuilt from an empty build folder at commit
ba13e2a, final netlist 36c8eb19c9a858a6), timed by the flow of that
commit, against sign-off's ``--only slack`` run of the same layout. After:
revision 2.0's top, built at commit 25d4126 by the flow with the fix
(final netlist b5952bd7f7ebc771), against sign-off's ``--only slack`` run
of that layout. ``make timing-correlation`` in the build of the release
run (``release-20``), against that run's sign-off of the same layout, gave
the same tables to the last digit. mbist reads the same as func in both,
and capture as func except where a row says.

200 worst setup and hold endpoints (ps):

================ ======== ======== ========== ======== ======== ==========
Mode, corner,    Before                       After
check            worst    mean     over 3 ps  worst    mean     over 3 ps
================ ======== ======== ========== ======== ======== ==========
func SS setup    -27.77   -7.66    204 of 221 -5.96    -0.30    10 of 202
func SS hold     +4.74    +0.63    4 of 206   -0.09    +0.01    0 of 200
func FF setup    -22.28   -1.39    161 of 212 -18.23   -3.07    67 of 205
func FF hold     +3.18    +0.60    3 of 216   -0.09    +0.01    0 of 201
shift SS setup   -71.22   -10.62   155 of 205 -63.22   -10.68   124 of 209
shift SS hold    +4.74    +0.63    4 of 206   -0.09    +0.00    0 of 200
shift FF setup   -19.07   -2.59    145 of 205 -18.23   -2.80    90 of 203
shift FF hold    +3.96    +0.65    5 of 215   -0.09    +0.01    0 of 201
capture SS setup -27.77   -7.51    200 of 221 -5.96    -0.30    10 of 202
================ ======== ======== ========== ======== ======== ==========

By kind of path, after (all modes, corners and checks of the first
table):

======================================= ============ ===========================
Kind                                    Over 3 ps    Largest difference
======================================= ============ ===========================
Registers and memories                  0 of 639     -0.23 ps
Lockup latches and the paths they start 245 of 1,976 -11.55 ps (flow pessimistic)
Ports                                   199 of 622   -63.22 ps (flow pessimistic)
======================================= ============ ===========================

Every port path that both timers see, after: the input ports agree, and
every output port reads 3 to 63 ps worse in the flow (3,152 over 3 ps, all
at output ports; before, 7,161). The 200-worst selection hides most of
them, since no hold-side output port is among the 200 worst hold
endpoints.

Register and memory paths now agree within 0.23 ps, and hold within
0.09 ps everywhere, so the flow's last repair sees what sign-off sees. The
goal of 3 ps on every path is not met for two kinds of path, both read
worse by the flow, and ``signoff/pending`` lists it (``flow:correlation``).

* Lockup latches. On a path launched at a rising edge and captured at a
  falling one, the layout tool removes 14.99 ps of clock reconvergence
  pessimism where sign-off removes 20.61 ps at the same common pin
  (``u_slice3`` to ``scan_lockup_46_0/D``, shift, SS, through
  ``clkbuf_2_0__f_core_clk/Y``); sign-off takes the smaller of the two
  edges' early-late spreads, exactly. Both report the same
  reconvergence mode.
* Output ports. The constraints count output delays from a reference
  register's clock pin (``at_mean_arrival``). Sign-off takes that pin's
  late arrival for setup and gives no reconvergence credit; the layout tool
  reads it as a capture clock, with its early arrival and credit for the
  clock path it shares with the launching register. The gap is the pin's
  early-late spread (about 64 ps at SS and 35 ps at FF) less that credit.
  The two also pick different reference registers (4,742 against 4,780
  sinks), which moves port slacks by at most 0.05 ps.

Three attempts
--------------

1. Sign-off's parasitics in the flow (the fix above): register and memory
   paths from up to 27.8 ps apart to 0.34 ps on release 1.0's layout.
2. Gate inputs timed one by one, and the constraints read after
   extraction with one corner loaded in the correlation sessions: hold
   from 4.7 ps to 0.09 ps apart and the accumulator write path mended; the
   latch and output port gaps stayed.
3. On release 1.0's layout repaired by the new eco stage, the layout
   tool's options that touch this timing (``set_signoff_parts``
   -fitted_terms and -crosstalk_terms, ``set_signoff_aim`` with and
   without its terms, joint inputs, ``sta_crpr_mode``, which takes only
   same_pin or same_transition) left the latch credit at 14.99 ps or
   removed it. Output delays re-expressed in the session with the
   reference pin's late arrival folded into each value brought every port
   of shift within 0.35 ps, but made the four ring-clock ``scan_out``
   ports of func 468 ps optimistic, since sign-off ignores the reference
   latency there under ``set_max_delay -ignore_clock_latency``, and it
   needs one value per corner, which the eco stage, with both corners
   loaded, cannot hold. It was not adopted.

Both remaining gaps make the flow read worse than sign-off, so the flow's
repair can only do more than sign-off needs there; no gap reads better.

The "before" figures were taken with the correlation sessions of this
commit on release 1.0's layout, whose extraction hook was the layout
tool's own; they show how that extraction read the layout, not every
choice the old eco stage made with it. Each row of the first table
compares the union of both sides' 200 worst endpoints, so 200 to 221
endpoints rather than exactly 200.
