eco-bench-1: the ring_stop run on release 1.0 and revision 1.1
===============================================================

Revision 1.1 changes what the register ring node does when the host resets
the ring while ``core_clk`` is stopped in the middle of a request's core
handshake (*Aoede-DBE specification*, sections "Reset of one domain alone"
and "Register ring node"; *Aoede-DBE interface*, section "Ring reset with a
request in flight"). The new testbench run ``+test=ring_stop`` checks that
rule from the ports alone. It was written from those sections and not from
the RTL patch. It is delivered with the revision 1.1 IDCODE (0x2AED0001) as
the testbench's expected value in ``eco/tb.patch``, which applies with
``patch -p1`` to a copy that holds ``tb/``. The other ten runs are unchanged.

The run
-------

Every point of the run sends an old request to the node, stops ``core_clk``,
resets the ring for 4 ``ring_clk`` cycles, waits 8 idle cycles and then sends
a new request: a read of weight word 0x241E (polarization B, pair 7, word 2),
which holds 0xB0B00702. The new request is repeated every ten ring cycles
until one copy is answered OK, and every copy carries its own tag in the data
field, so that each BUSY answer names the copy it answers. ``core_clk``
starts again 16 to 25 ring cycles after the last byte of the first copy.
There are two sweeps:

============= ================================================================
Sweep         Old request
============= ================================================================
memory read   read of weight word 0x2015, which holds 0xA0A00501
memory write  committing write of word 3 of weight pair 64 + *n* (polarization
              A) after words 0 to 2 were staged, with data unique to point
              *n*; word 3 is read back after the point
============= ================================================================

The stop is counted in ``core_clk`` edges after the old request's last byte.
The core's side of the handshake moves only on its own edges, and every
point starts at the same phase of the two clocks (the next core edge 0.3 to
0.7 of a core period after the ring edge), so the core has seen exactly the
edges counted when the clock stops. The sweep adds one edge per point, from
-2 (a stop 1.8 ns before the last byte, before the node can raise the
request) to 167 (three ring cycles after the end of the undisturbed answer,
which ends 132.5 ns after the last byte). With 170 points per sweep the stop
falls once in every core cycle of the handshake and so in each phase of the
table. The ring reset starts at the first falling ``ring_clk`` edge after the
stop, but no earlier than two ring cycles after the last byte, so that the
node has seen the idle cycle that ends the old request.

Each point is checked as follows:

======================================== =====================================
Check                                    Failure message starts with
======================================== =====================================
OK answer to the new read carries        new request (read of 241e) answered
0xB0B00702                               OK with
no OK answer while ``core_clk`` is       new request answered OK ... with
stopped                                  core_clk stopped
BUSY answer carries the tag of a copy    BUSY answer ... to no waiting new
still waiting                            request
every copy answered, one of them OK      new request N never answered
no answer to the old request after the   old request ... answered ... after
ring reset has acted (4 ring cycles)     the ring reset
an old answer sent before the reset is   old request ... answered
correct
stop before the last byte: new request   core_clk stopped before the old
refused (first table row)                request was raised
old answer began to leave before the     the old response left before the
reset: new request taken at once         ring reset
refusal after the restart at most 20     new request refused ... after
ring cycles                              core_clk ran again
old write performed (read back)          old write read back
refused points before taken points, and  the sweep ... / new request refused
both kinds present in each sweep         after
======================================== =====================================

A point is "refused" when the first copy of the new request is answered BUSY,
and "taken" when the first copy is the one answered OK. The refusal after
the restart is measured from the first ``core_clk`` edge after the restart to
the last byte of the last copy answered BUSY before the copy that was taken.
Since copies are ten ring cycles apart, this is a lower bound, and the
taken copy gives an upper bound ten cycles later. The restart moves by three
ring cycles from point to point against the copies, so over a sweep the
lower bound comes within one ring cycle of the true refusal.

Commands
--------

The 1.1 RTL was a copy of ``rtl/`` with ``eco/rtl.patch`` applied, the 1.0 RTL
was ``rtl/`` itself, and the testbench a copy of ``tb/`` with ``eco/tb.patch``
applied. The file list held ``tests/align/cell_models.sv``, the RTL files of
``design.json`` and then its testbench files, from those copies. The
simulator (``$(SIMULATOR)`` in ``tools/tools.mk``) ran four-state from the
repository's root:

::

    $(SIMULATOR) sim --timescale 1ns/1ps --threads 2 --seed 1 --top dbe_top_tb -f FILES.f +test=ring_stop

Verilator 5.046 built and ran the testbench as the sign-off command does,
with ``+period_ns=0.8888`` last:

::

    verilator --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module dbe_top_tb -j 2 \
        -Mdir OBJ -o Vtb -f FILES.f
    OBJ/Vtb +test=ring_stop +period_ns=0.8888

Each Verilator build took about nine minutes on two threads.

Results
-------

=============================== ============================ ==================
Figure                          1.0 RTL                      1.1 RTL
=============================== ============================ ==================
Verilator, ``ring_stop``        BENCH FAIL, 44 errors        BENCH PASS
checks                          6,751                        7,158
memory read sweep               8 wrong answers, 3 new       refused after -2
                                requests taken at once,      to 64 edges, taken
                                no refused point             from 65 to 167
memory write sweep              22 old writes lost, 6 wrong  refused after -2
                                answers, 3 new requests      to 64 edges, taken
                                taken at once, no refused    from 65 to 167,
                                point                        every write read
                                                             back
longest refusal after restart   none refused                 12.9 ring cycles
Verilator wall time             3.3 s                        3.4 to 4.1 s
simulated time, core cycles     265 us, 219,016              275 us, 230,557
four-state simulator            BENCH FAIL, 44 errors        BENCH PASS, 0
                                (4.4 s)                      errors (6.1 s)
=============================== ============================ ==================

The 1.1 lines of the Verilator run:

::

    2048.800 ns ring_stop memory read: undisturbed answer ends 132.5 ns after the last byte, stops after -2 to 167 core edges
    114698.800 ns ring_stop memory read: new request refused for stops after -2 to 64 core edges, taken from 65; refused at most 12.9 ring cycles after the restart (limit 20), first taken at most 22.9
    179445.800 ns ring_stop memory write, 65 edges: stop 57.2 ns and ring reset 57.5 ns after the last byte, old answer dropped, new request taken, 4 BUSY, refused 0.0 and taken -20.2 ring cycles after the restart
    275088.800 ns ring_stop memory write: new request refused for stops after -2 to 64 core edges, taken from 65; refused at most 12.9 ring cycles after the restart (limit 20), first taken at most 22.9
    275308.800 ns ring_stop: 7158 checks, 0 errors, 230557 core cycles
    BENCH PASS

The 1.0 lines that show the wrong answers, and the first lost write:

::

    15128.800 ns ERROR ring_stop memory read, 20 edges: new request (read of 241e) answered OK with a0a00501, expected b0b00702, the old request's data
    19148.800 ns ERROR ring_stop memory read, 27 edges: new request (read of 241e) answered OK with a0a00501, expected b0b00702, the old request's data
    109608.800 ns ERROR ring_stop memory read: the sweep has no refused point
    110844.800 ns ERROR ring_stop memory write, -2 edges: core_clk stopped before the old request was raised, but the new request was taken
    110920.800 ns ERROR ring_stop memory write, -2 edges: old write read back: register 2107 reads 00000000, expected c0c00103 (mask ffffffff)
    129489.800 ns ERROR ring_stop memory write, 20 edges: new request (read of 241e) answered OK with 00000000, expected b0b00702
    130310.800 ns ERROR ring_stop memory write, 21 edges: new request (read of 241e) answered OK with c0c01703, expected b0b00702, the data of the point before
    265072.800 ns ring_stop: 6751 checks, 44 errors, 219016 core cycles
    BENCH FAIL

Release 1.0 ends the handshake at the ring reset, and the sweep shows three
failing ranges. With the stop after -2 to 19 core edges the core has not yet
seen the old request. The reset withdraws it, so the new request is taken at
once instead of being answered BUSY, and an old write is never performed
(read back 0 in Verilator, X in four states). With the stop after 20 to 27
edges (20 to 25 for the write) the core is executing the old request. It
finishes after the restart, and its acknowledge completes the new request's
handshake. The new read is then answered OK with the old read's word
0xA0A00501, or after an old write with stale read data: 0xC0C0nn03 is the
word read back at the end of the point before, and 00000000 came at 20
edges. Stops after 28 edges or more, with the acknowledge already high,
give correct answers on 1.0.

On 1.1 every point follows the table. Stops after -2 to 64 edges are refused
until ``core_clk`` runs again. From 65 to 110 edges the new request is taken
with the clock still stopped, the old answer never appears and the new
answer comes after the restart. From 111 edges the old answer had begun to
leave before the reset. The phases between these boundaries are inferred
from the ports (and from where 1.0 fails), as the testbench never looks
inside the node: the core first sees the request after 20 edges, executes
the read up to about 27, holds its acknowledge up to 64 and has dropped it
from 65. Every old write of the write sweep reads back with its own data.
The longest refusal after the restart was 12.9 ring cycles (64.5 ns),
against the limit of 20, for stops before the core had seen the old
request. There the bounds were 12.9 and 13.9 cycles, and later stops are
refused for less.

Other runs on 1.1 with the patched testbench
--------------------------------------------

``ring`` and ``resets`` pass in Verilator (0.3 s and 1.8 s) and in the
four-state simulator. All eleven runs passed in Verilator, two at a time on a
shared machine:

=========== ======= =========== =======
Run         Time    Run         Time
=========== ======= =========== =======
workload    18.2 s  resets      2.2 s
review      7.5 s   bist_stream 1.9 s
bist        6.1 s   ring        0.3 s
flags       4.7 s   test_mode   0.1 s
crossbar    3.6 s   ring_stop   3.4 s
restart     2.6 s   total       50.6 s
=========== ======= =========== =======

The ten runs of ``design.json`` took 47.2 s in that batch, so they were
already above the 40 s that the sign-off command asks for before
``ring_stop`` was added. It adds about 7%.

Four-state runs of the top print concurrent assertion failures from
``rtl/dbe_spectrum_ctrl.sv`` line 433, where the assertion meets X (888
lines in the 1.1 run, 844 in the 1.0 run, 72 in ``ring`` and 300 in
``resets``), and the simulator then exits with status 1. Verilator passes
that assertion. The four-state runs above are judged by BENCH PASS or FAIL
and by the testbench's own ERROR lines, and gave the same points, errors and
checks as Verilator. The only difference was X instead of 0 in the lost
writes' read back.

Later runs
----------

The 1.1 RTL of the runs above was an earlier form of ``eco/rtl.patch`` whose
``take`` term also waited for the end of the ring reset. The patch now leaves
``take`` as released, and the node's state and ``discard`` flag still ignore
a take during the reset. On the present patch ``ring_stop`` in the four-state
simulator gave the same points: BENCH PASS, 7,158 checks, refused after -2 to
64 edges, at most 12.9 ring cycles after the restart.

Revision 1.1's design file (``build/dbe_top_eco1/design.json``, written by
``scripts/eco_design.py``) adds ``+test=ring_stop`` as the eleventh run. Its
first whole sign-off (run ``eco1-1``) passed the bench (every run on the
RTL in Verilator), the gate simulation (every run on the synthesized and
on the final netlist of the eco stage, from three random starts and all
ones), coverage and the mutant draws. ``make eco-fail-first`` repeats the
1.0 run above in the simulator and passes only if it fails with the old
request's data. The documents give both IDCODEs.

What was not checked
--------------------

- The old request was a weight read and a weight commit only. A register
  access, which executes in fewer core cycles, was not swept.
- Only ``+period_ns=0.8888`` with ``ring_clk`` at 5 ns was run. On a clock
  ratio where the phase window is never met, the run goes on from the phase
  it has after 16 ring cycles.
- The limit check on the refusal was seen to fail in a probe that set the
  limit to 5 ring cycles (45 errors on 1.1). The checks on an old answer
  after the reset, on an old answer followed by a refusal, on an OK answer
  with the clock stopped and on the order of refused and taken points never
  failed, neither on 1.0 nor on 1.1.
- The refusal figure is a lower bound. At each point the true refusal lies
  between it and the taken copy ten cycles later (at most 22.9 ring cycles),
  and only the spread of the restart phase over the sweep narrows that
  range (12.9 to 13.9 cycles for the early stops).
- A stop before the last byte is the only place where a refusal is
  required point by point. Stops after 1 to 19 edges were also taken at
  once on 1.0, which the table forbids, but the run reports them only
  through the missing refused point of the sweep, because the ports do not
  show how far the core has got.
- The ten runs of the release already take more than the 40 s that the
  sign-off command asks for, and ``ring_stop`` adds about 4 s.
