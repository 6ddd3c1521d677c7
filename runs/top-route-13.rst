top-route-13: a kept buffer on every input port
===============================================

The placement stage now counts only kept (dont_touch) buffers on a port's
net as its port buffer (see ``top-route-12``). The top was laid out again
from placement with that rule, on the same netlist and slice, in a build
folder of its own.

========================= =============== ================
Figure                    top-route-12    top-route-13
========================= =============== ================
Port buffers placed       45              98 (every input)
Cell area at eco (um2)    81,163          81,028
Setup after eco, flow     0.00 ps         0.00 ps
Hold after eco, flow      +11.79 ps       +7.90 ps
ring_clk delay buffers    8 after eco     9 after eco
Sign-off setup, SS        0.00 ps         -9.7 ps
Sign-off hold             +11.8 ps        +4.5 ps (shift, FF)
Port buffers, sign-off    core_rst_n none all 25 items pass
========================= =============== ================

``core_rst_n`` and ``flag_frame_in`` now have buffers of their own, and
sign-off's electrical check passed all 25 items. Its slack check
(``--only electrical,slack``) failed setup in func, mbist and capture at
the slow corner::

    fail setup/func/SS: -0.009705 ns (at least 0),
      u_datapath.u_window.g_tap[2].u_sram.g_256x64.u_macro/rd_out[7] to
      u_datapath.u_window.host_rdata[7]$_DFFE_PP_/D; 5 of 11857 endpoints
      miss, by 0.03033 ns in all

The path runs from the third window memory, in the west column, through
five buffers that carry its read data across the die to the host's read
multiplexer and its register. The memory's read data leaves 240 ps after
its clock (the typical view with its 10% derate), and the wire takes 354 ps
more. The eco stage, on its own extraction, had put the same endpoints at
0.00 ps: its repair stops at zero slack, and sign-off's extraction of these
long nets comes out about 10 ps slower.

Fix: the eco stage repairs setup with 15 ps more uncertainty on every clock
than the constraints give (``top-route-14``), so the last repairs leave
margin for the two extractions' difference. The change touches only the
eco stage, so placement, tree and routing stay as they are.
