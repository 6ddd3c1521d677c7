power-1: the top's workload power by unit and by kind
=====================================================

Where revision 2.0's top spends its workload power, as the starting point
of a power recovery. The figures come from sign-off's power check in the
whole ``--record`` run of the top recorded in ``spin-20`` (layout of
commit 3744525, final netlist b5952bd7f7ebc771), split by ``make
power-breakdown`` (``scripts/power_breakdown.py``).

The check ran the top bench's workload (``test=workload +bulk_ring_ns=5.0
+limit_us=6000``, 2,496.8 us, mode func, typical corner) on the final
netlist with ``core_clk`` at 0.888 ns (signed off at 0.8888 ns),
``ring_clk`` at 5 ns and ``tck`` at 20 ns, and gave 271.76 mW. The script
puts every instance into exactly one unit and one kind and fails if any is
left over or if its total is more than 0.1% from the report's; here it
sums to 271.760 mW.

How things are counted
----------------------

* Each slice is one block instance whose Liberty view has no power; it
  counts as ``power.macro_mw.dbe_slice`` of the top's sign-off
  configuration, 47.7 mW, the slice's own workload power in its whole
  sign-off run of ``spin-20``. The slices' figures are therefore not
  measured on the top's workload.
* Sign-off adds each memory's ``power.macro_mw`` of the limits (1.5 mW for
  a 256x64, 2.5 mW for a 256x128) on top of the power of its Liberty view.
  The Liberty part is split into the clock pin (the view's energy of a
  rising and a falling edge, every period: 3.03 mW a memory) and access
  (the rest of its internal and switching power).
* Registers and clock tree follow sign-off's own grouping; leakage of
  every instance is a column of its own.
* Cells that are not named after a unit go to the unit whose registers or
  memories they feed, or, where they feed several, to the unit that drives
  them. The clock buffers above the units and into the slices stay in
  their own row.

By unit
-------

======================== ========= ========= ======
Unit                     Instances mW        Share
======================== ========= ========= ======
Slices (4 x 47.7)        4         190.80    70.2%
Accumulators             11,785    29.67     10.9%
Combiners                10,498    29.38     10.8%
Window store             2,600     15.72     5.8%
Clock tree above units   223       2.47      0.9%
Crossbar                 803       0.96      0.4%
Register ring and TAP    3,037     0.75      0.3%
Spectrum control         793       0.67      0.2%
Frame control            710       0.61      0.2%
BIST                     1,492     0.31      0.1%
Host port                684       0.25      0.1%
Integration control      404       0.17      0.1%
Other                    376       0.01      0.0%
======================== ========= ========= ======

"Other" holds the reset synchronizers, the top's glue registers, port and
slice feeds and nets shared by several units (scan enable, for example).
The 117,263 fill, decap and tap cells draw nothing.

By kind
-------

==================================== ====== =====
Kind                                 mW     Share
==================================== ====== =====
Slices                               190.80 70.2%
Memories, clock pin (Liberty)        33.32  12.3%
Memories, ``macro_mw`` of the limits 24.50  9.0%
Registers                            8.95   3.3%
Other logic                          8.64   3.2%
Clock tree                           3.93   1.4%
Leakage                              1.44   0.5%
Memories, access (Liberty)           0.19   0.1%
==================================== ====== =====

The eleven memories take 58.0 mW before their leakage, a fifth of the top,
nearly all of it the clock pin and the limits' allowance: they are clocked
every cycle whether or not they are accessed. The top's own logic,
registers and clock tree take 21.5 mW. Against release 1.0's top measured
the same way on its own layout (268.99 mW), the logic rose by 0.55 mW and
the registers by 0.26 mW, the clock tree fell by 0.06 mW, and the slices
count 2.0 mW more, since their workload power moved from 47.2 to 47.7 mW
with the memory models that now power up with random bits.

Not measured here: glitch power, which sign-off does not count; the
slices' inner split (the slice's own sign-off run gives 47.71 mW, of which
28.09 mW in its memories, 10.77 mW in registers, 5.69 mW in other logic
and 3.16 mW in the clock tree, 0.78 mW of it leakage); the memories' real power,
since their views are the kit's abstract ones.
