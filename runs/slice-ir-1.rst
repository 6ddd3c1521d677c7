slice-ir-1: the slice's M5 straps widened for IR drop
=====================================================

The first whole sign-off run of the routed slice (``slice-route-2``) passed
every layout and timing check but failed ``ir``, the slice's 0.3% share of
the drop budget::

    FAIL  ir           0 of 2 items passed
      fail drop/VDD: 0.39 % (at most 0.3), 2.73 mV at u_fft.u_stage2.u_sram.g_128x64.u_macro (10.52, 25.824)
      fail drop/VSS: 0.35614 % (at most 0.3), 2.49 mV at u_fft.u_stage2.u_sram.g_128x64.u_macro (10.52, 25.44)

The slice is fed over its 23 M6 straps, which sign-off takes as ideal, so
the whole drop lies below M6. Run ``slice-ir-1`` widened the M5 straps from
0.12 to 0.216 um and rebuilt the slice from its floorplan. The RTL was that
of commit ``33d78a2``.

Cause
-----

Each memory draws 4.7 mW in the workload (3.2 mW from its view and the 1.5
mW that the specification adds), 6.7 mA at 0.7 V, five times the current of
any cell. It reaches the memory through the V5 cuts of the M5 straps that
cross it, along those straps, and through the V4 cuts onto the memory's own
M4 stripes. Over the 128x64 memory that is three VDD straps and twelve V5
vias of two cuts each. The voltage and current files of the sign-off run
showed the V5 vias over the memory's middle strap carrying 0.87 mA each.

To weigh the layers we solved the same grid in OpenROAD with the sign-off's
instance powers and sheet resistances, and set one layer's resistance to
nearly zero at a time. The worst memory's drop fell from 2.71 mV to 2.26
without V5, to 1.74 without V4 and to 1.44 without M5 or without its M4
stripes. The cells' worst drop (2.27 mV, at clock buffers) fell to 0.55 mV
without the M1 and M2 rails and hardly moved otherwise, so for cells the
rails between two M5 straps decide it.

Fix
---

Wider M5 straps help all four memory terms at once: a 0.216 um strap takes
four V5 and four V4 cuts where a 0.12 um strap took two, and halves the
strap's own resistance. The same trial grid gave 1.54 mV at the worst memory
and 1.78 mV at the worst cell. Halving the M5 pitch to 2.7 um as well gave
1.46 mV, but would put a strap pair 1.1 um from every memory's pin edge,
where global routing is already fullest, and take 19% of the M5 tracks, so
it was left out. The pair now takes 0.504 um of every 5.4 um, 9% of M5; the
floorplan keeps every memory pin edge midway between two pairs as before.

Results
-------

============================ ================== ==================
Figure                       slice-route-2      slice-ir-1
============================ ================== ==================
VDD drop                     0.390% (2.73 mV)   0.263% (1.84 mV)
VSS drop                     0.356% (2.49 mV)   0.230% (1.61 mV)
Worst memory, VDD            2.73 mV            1.44 mV
Power in the workload        47.46 mW           47.20 mW
Setup WNS / TNS (layout)     +13.0 ps / 0       +19.2 ps / 0
Hold WNS (layout)            +5.0 ps            +6.2 ps
Router violations            0                  0
Utilization placed           54.74%             54.68%
============================ ================== ==================

Both drops come from ``signoff run signoff/dbe_slice.toml --only power,ir``
on the rebuilt slice. The worst VDD point is now the root clock buffer at
the north-east corner of the core (121.99, 122.31), 3.8 um east of the last
M5 strap, where only the rails feed it. A strap pair at the core's east
edge would cure it but would stand among the north pins' M5 tracks, so it
was not added. The tightest global-route area at placement is still the
west column's pin edge at y = 81 um, now at 100% of what detailed routing
can fill, and no area is above it.

A run of ``--only slack,electrical,clocks`` on the rebuilt slice passed all
72 slack items (setup +23.8 ps, hold +6.2 ps), 25 electrical items and 20
clock items.

What was not run
----------------

No whole sign-off run of the rebuilt slice, so DRC and LVS have not seen
the wider straps. The drop is an estimate, since the memories' power is
only what their views and the specification state.

Follow-up, slice-ir-2: 0.312 um straps
--------------------------------------

The top's whole sign-off run then failed DRC rule M4.W.3 (an M4 shape may
not be an even multiple of the minimum width high) at 1,085 markers, all
inside the slices at their memories. Each sat on an M4 pad of the via cell
``via4_5_216_96_2_1_250_58``, 0.216 by 0.096 um: for a 0.216 um M5 strap
the kit has a via rule of its own, and pdngen draws its M4 pad over the
whole crossing with a memory's 0.096 um supply stripe. The slice's own
sign-off run had passed DRC, since none of its 36 sampled windows held a
memory crossing. Limiting the via to one row of cuts, keeping M4 at the
minimum width, barring that via rule or fixing the kit's VIA45 all still
drew a 0.096 um pad. At 0.312 um, the next width the grid allows, pdngen
builds the via from VIA45 cuts with a 0.024 um pad, as it did at 0.12 um,
and the trial grid of this run had already given less drop there (1.67 mV
at the worst memory, 1.65 mV at the worst cell).

============================ ================== ==================
Figure                       0.216 um straps    0.312 um straps
============================ ================== ==================
VDD drop                     0.263% (1.84 mV)   0.263% (1.84 mV)
VSS drop                     0.230% (1.61 mV)   0.217% (1.52 mV)
Worst memory, VDD            1.44 mV            1.52 mV
Setup WNS (layout tool)      +19.2 ps           +12.0 ps
Hold WNS (layout tool)       +6.2 ps            +6.5 ps
Router violations            0                  0
Global route at placement    100% at the west   106% at the west
                             column, 0% over    column, 0.1% of the
                                                die over
============================ ================== ==================

Sign-off's slack and electrical checks passed again on the rebuilt slice
(72 and 25 items). The M5 pair now takes 0.696 um of every 5.4 um, 13% of
M5. No via cell of the new GDS has an M4 shape an even multiple of 24 nm
high, and the top's DRC run on ``top-route-11``, whose windows took in
memories of all four slices, found no M4.W.3 marker. A whole sign-off run
of the rebuilt slice then gave ``SIGNOFF PASS dbe_slice: 29 passed``
(setup +17.0 ps, hold +6.9 ps, 47.2 mW, drop 0.263% and 0.217%); its deck
ran on 36 of the slice's 169 windows.

