power-2: the released top's workload power by unit and by kind
==============================================================

The same split as ``power-1``, on the layout of release 2.0 (release 1.0's
pins, channel of 20.8 um between the slice rows, ``top-route-16``). The
figures come from sign-off's power check in the whole ``--record`` run of
the top at commit 259a55e, split by ``make power-breakdown``; the release
run ``release-21`` rebuilt the same final netlist. The counting rules are
those of ``power-1``: each slice at its ``power.macro_mw`` of 47.7 mW, each
memory's clock pin at its Liberty energy of both edges every period, the
limits' ``macro_mw`` on top, leakage in a column of its own.

The workload (``test=workload +bulk_ring_ns=5.0 +limit_us=6000``, 2,496.8
us, mode func, typical corner, ``core_clk`` at 0.888 ns) gave 271.32 mW,
and the split sums to 271.323 mW.

By unit
-------

======================== ========= ========= ====== ===============
Unit                     Instances mW        Share  power-1 (mW)
======================== ========= ========= ====== ===============
Slices (4 x 47.7)        4         190.80    70.3%  190.80
Accumulators             12,079    29.91     11.0%  29.67
Combiners                10,767    29.46     10.9%  29.38
Window store             3,156     15.48     5.7%   15.72
Clock tree above units   232       2.38      0.9%   2.47
Crossbar                 845       0.74      0.3%   0.96
Spectrum control         877       0.67      0.2%   0.67
Register ring and TAP    3,319     0.65      0.2%   0.75
Frame control            621       0.46      0.2%   0.61
BIST                     1,596     0.35      0.1%   0.31
Host port                692       0.24      0.1%   0.25
Integration control      420       0.16      0.1%   0.17
Other                    387       0.01      0.0%   0.01
======================== ========= ========= ====== ===============

"Other" holds the reset synchronizers, the top's glue registers, port and
slice feeds and nets shared by several units. The 121,697 fill, decap and
tap cells draw nothing; the wider channel between the slice rows left more
room to fill than the 117,263 of ``power-1``.

By kind
-------

==================================== ====== ===== ============
Kind                                 mW     Share power-1 (mW)
==================================== ====== ===== ============
Slices                               190.80 70.3% 190.80
Memories, clock pin (Liberty)        33.32  12.3% 33.32
Memories, ``macro_mw`` of the limits 24.50  9.0%  24.50
Registers                            8.99   3.3%  8.95
Other logic                          8.13   3.0%  8.64
Clock tree                           3.97   1.5%  3.93
Leakage                              1.44   0.5%  1.44
Memories, access (Liberty)           0.18   0.1%  0.19
==================================== ====== ===== ============

The top's own logic, registers and clock tree take 21.1 mW, 0.4 mW less
than on the layout of ``power-1``: the shorter wires (548,905 against
559,378 um) show in other logic. The eleven memories still take 58.0 mW
before leakage, clocked every cycle whether or not they are accessed, and
remain the largest share that the top itself can recover.

Not measured here, as in ``power-1``: glitch power, the slices' inner
split (their layout is release 1.0's and their own run gives 47.71 mW),
and the memories' real power, since their views are the kit's abstract
ones.
