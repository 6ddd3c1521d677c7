flat-timing-1: the top timed flat with its four slices
======================================================

Sign-off times the top with the slice's Liberty view, so no path inside a
slice and no part of a hop that crosses a slice boundary is timed against
the real netlist on both sides. ``scripts/flat_timing.tcl`` (``make
flat-timing``) reads the top's netlist and four copies of the slice's, links
the top, reads each level's parasitics (the slice's with ``read_spef -path``
at ``u_slice0`` to ``u_slice3``) and times the top's constraints in each
mode, at the slow corner (SS cells, maximum RC) and the fast corner (FF
cells, minimum RC). The memories have their typical views under the
constraints' 10% derate. Each mode and corner is one session of ``sta``, 8
minutes on one thread and about 3 GB. The whole set, with ``make -j3``, took
24 minutes.

The parasitics are extracted here from each level's DEF by
``scripts/extract_spef.tcl``, with the kit's RC rules and the platform's via
resistances. The kit has one set of RC rules, so the maximum and minimum RC
are the same extraction.

The run read the top's final database of 19:55 (``final.def`` SHA-256
``c81d4577…``), which sign-off's power and IR run was also made on, and the
slice of ``slice-ir-1`` (``final.def`` ``86858265…``) that this top was
placed against. Both were copied to ``build/flat/frozen-3`` first, because
both levels were being rebuilt during the run.

Results
-------

Worst slack in ps over every endpoint of the flat design. Nothing fails.

======== ====== =========== ========== ============ ===========
Mode     Corner Setup WNS   Setup TNS  Hold WNS     Hold TNS
======== ====== =========== ========== ============ ===========
func     slow   0.00        0          25.80        0
func     fast   169.72      0          7.83         0
mbist    slow   0.00        0          25.80        0
mbist    fast   169.72      0          7.83         0
shift    slow   4455.98     0          23.27        0
shift    fast   4723.20     0          2.28         0
capture  slow   0.00        0          25.80        0
capture  fast   169.72      0          7.83         0
======== ====== =========== ========== ============ ===========

The setup figure of 0.00 ps at the slow corner is a lockup latch at the
start of a top chain segment, which borrows as much time as its data needs
(``u_slice1/u_fft.g_twiddle[6].u_twiddle.position[4]`` to
``scan_lockup_13_0/D``). The script keeps latches apart for that reason.
Without them the worst setup slack is 25.67 ps in the top's own logic and
23.81 ps inside the slices, the same inside each of the four copies.

The worst hold slack, 2.28 ps in ``shift`` at the fast corner, is a path
from the core to the ring node (``u_host_bridge.host_rdata[2]`` to
``u_ring_node.response_rdata[2]``), which is timed in ``shift`` because
both clocks are one tester clock there. In the other modes the worst hold
is 7.83 ps, inside the combiner and crossbar of the top. Inside the slices
it is 9.50 ps in every mode (``u_split.product_a[3]`` to
``u_split.lower_a[3]``), the same as the slice alone on the same parasitics
from register to register.

Paths across a slice boundary, worst slack of each slice port over the
four copies in ``func``, ps:

============ ====== ============ =========== ============ ===========
Port         Dir    Setup, slow  Hold, slow  Setup, fast  Hold, fast
============ ====== ============ =========== ============ ===========
samp_data    in     215.88       232.79      553.66       106.10
win_coef     in     178.52       205.65      527.04       78.56
fft_shift    in     164.85       391.26      524.49       184.77
rst_n        in     218.36       371.69      542.50       186.39
scan_in      in     69.69        94.58       223.21       43.92
chan_data    out    28.62        262.00      425.73       145.57
bist_done    out    221.20       301.24      510.26       149.98
scan_out     out    0.00         102.57      169.72       61.95
============ ====== ============ =========== ============ ===========

The tightest functional hop is the crossbar, from the slice's channel
register to the top's crossbar register (``u_slice1/u_split.chan_data[7]``
to ``u_datapath.u_xbar.s2b[7]``, 28.62 ps), which the plan fixes at one
cycle. The slice outputs ``chan_valid``, ``chan_first``, ``chan_index`` and
``chan_ovf`` have no load at the top, since the top runs its own channel
count, so no path through them is timed. ``scan_en`` and ``test_mode`` are
held by case analysis in ``func``.

In ``capture`` at the slow corner the worst path from ``scan_en`` to a
slice's scan-enable pins has 66.11 ps, counted from the flat view's
reference register (see the notes below).

Cause and fix
-------------

The first run used parasitics without via resistance, since the kit's RC
rules carry none. Timed alone by the same script, the slice gave 1.9 ps more
hold and 2.3 ps more setup on them than on the parasitics that sign-off
extracted for the same slice. The extraction now reads the platform's via
resistances first, and the two then time the same (``func``, fast
corner):

====================================== ============ ============
Parasitics                             Setup WNS    Hold WNS
====================================== ============ ============
Extracted here, no via resistance      154.39 ps    7.22 ps
Extracted here, via resistance         152.09 ps    5.29 ps
Sign-off's parasitics, same slice      152.09 ps    5.29 ps
====================================== ============ ============

The flat figures moved accordingly. The databases are those the top had
when each run started:

================================= ========== ========== ========== ==========
Figure (ps)                       18:56,     18:56      top-route- top of
                                  no vias                7          19:55
================================= ========== ========== ========== ==========
Setup, func, slow                 10.00      4.63       0.00       0.00
Setup, capture, slow              10.00      -0.42      0.00       0.00
Setup inside slices, slow         27.88      23.81      23.81      23.81
Hold, func, fast                  9.95       9.50       9.50       7.83
Hold, shift, fast                 9.95       9.50       9.50       2.28
Crossing setup into slices, slow  70.88      63.18      49.67      69.69
================================= ========== ========== ========== ==========

The top of 18:56 (``b3295382…``) was placed before the constraints gave
``scan_en`` a 100 ps input delay in ``capture``. With via resistance it
failed there by 0.42 ps on five endpoints, all from ``scan_en`` to the
scan-enable pins of ``u_fft.g_position[7]`` in slices 0, 1 and 3, and
``make flat-timing`` stopped on it. That is a port path, counted from the
flat view's reference, which on that database lay about 4 ps after the
mean of the top's own registers::

    flat-timing: capture slow setup_wns -0.42 ps
    flat-timing: capture slow slice_setup_wns -0.42 ps

The two later tops pass in ``capture``. The no-vias capture figure comes
from a session that read the earlier constraints.

Two other inputs were caught by the script's own checks while both levels
were being rebuilt. A slice netlist read with the parasitics of the
previous slice left 1,279 drivers unannotated and 38,789 partly
annotated, and a top DEF extracted with the previous slice's abstract
wrote a net with no connections, which ``read_spef`` refused as a syntax
error. Both runs stopped.

Notes
-----

The port budgets count from the register nearest the mean clock arrival,
and in the flat view the slices' 30,280 flip-flops join that mean. On the
top of 19:55 at the slow corner it is 430.46 ps over every flip-flop against
408.00 ps over the top's own (``clock-report-1``), and the register chosen
is a slice's (``u_slice0/win_coef_q[32]``). Paths from and to the top's
ports, among them ``scan_in`` and ``scan_en`` into the slices, are therefore
counted here from a clock about 22 ps later than sign-off counts them, and
their slack is not comparable with sign-off's. Register-to-register paths
are not affected.

On ``top-route-7`` sign-off reported a hold slack of 6.9 ps in ``shift`` at
the fast corner (``u_ring_node.host_wdata[5]`` to
``u_host_bridge.access_wdata[5]``), while the flat run found no hold path
in the top below 11.33 ps on that database. The difference has not been
explained.

Each script was run once on a bad input and failed (``make
flat-self-test``): this script on the slice's parasitics given as the
top's ("30422 drivers are partly annotated, so a netlist and its parasitics
disagree"), ``clock_report.tcl`` on Liberty without the sequential cells,
and ``scan_power.tcl`` on a sign-off report without a power figure.

What was not run
----------------

Only setup and hold are reported: recovery, removal, pulse width, slew,
capacitance and fanout are not. The memories' views are typical only, so
every path through a memory is an estimate. A newer top database
(``final.def`` of 20:26) appeared after the run and has not been read.
