top-route-12: the top with FLAGS, on the signed-off slice
=========================================================

The top was laid out again after FLAGS was added to its RTL (commit
1192dfb), on the slice of ``slice-ir-2``, whose rebuild from its own sources
gave a byte-identical GDS. The flow was that of commit 1192dfb. Synthesis
gave 27,575 cells against 27,241 before, and the stages ran unchanged.

========================= =============== ================
Figure                    top-route-11    top-route-12
========================= =============== ================
Synthesized cells         27,241          27,575
Cell area at eco (um2)    81,022          81,163
Setup at route, flow      0.00 ps         -0.97 ps
Setup after eco, flow     0.00 ps         0.00 ps
Hold after eco, flow      +11.07 ps       +11.79 ps
ring_clk delay buffers    6 after eco     8 after eco
========================= =============== ================

The eco stage took 31 minutes, against about 2 before: the router's
repair went through 47 rounds, most of them for pins that it counts as at
or over a limit when switching neighbours may disturb them, from 507 down
to 324. No limit of the specification or of sign-off asks for that, and
sign-off's slew check passed with its worst pin at 0.2875 ns against 0.32.

A sign-off run of every check but the bench, coverage, mutants and gate
simulation (``--only``, 25 minutes of DRC among its 33) gave::

    PASS  slack        84 of 84 items passed
    PASS  clocks       44 of 44 items passed
    PASS  lvs          7 of 7 items passed
    drop/VDD: 1.4657 % (at most 2.1), 10.3 mV at u_slice1 (94.386, 221.055)
    drop/VSS: 1.2757 % (at most 2.1), 8.93 mV at u_slice1 (94.386, 221.439)
    deck: ran 258 rules (238 of the die's 1189 windows), no judged marker
    OPEN  electrical   24 of 25 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

The drop and the deck passed, so their rows left ``signoff/pending``, and
the top's LVS passed for the first time on the M8/M9 grid.

``core_rst_n`` lost its buffer. The placement stage gives every input a
buffer unless the port's loads are all buffers already. Timing-driven
placement had put a buffer of its own on ``core_rst_n`` (and on
``flag_frame_in``), so the rule passed it by, and repair then removed that
buffer and left the port on the synchronizer's flops and the test-mode
bypass. The rule now counts only buffers that are kept (dont_touch), so the
flow's own buffer goes in regardless, which ``top-route-13`` tests. ``tms``
and ``trst_n``, the open item of the first top run, have had their buffers
since the rule covered every input (``top-route-10``); before that the flow
buffered only a list of ports that held the resets alone.
