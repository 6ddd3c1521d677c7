handoff-4: hand-off views of release 2.0
========================================

``make handoff NUM_CORES=8`` ran at commit f648d04 in the build of
``release-22``, right after that run (12:57 to 13:06 on 2026-12-22), exit
0. It rebuilt no layout stage and wrote both levels' views into
``build/handoff``, then read each back::

    read dbe_top.gds (KLayout): top cell dbe_top, dbe_slice merged (379359 instances, as in dbe_slice.gds), 404 cells, 404.46 x 288.90 um, no shapes in fakeram7_128x64 fakeram7_256x32 fakeram_256x128 fakeram_256x64
    read dbe_top.lef (OpenROAD): class BLOCK, 404.46 x 288.9 um, 301 signal pins on M4 M5, 1 power and 1 ground pin on M9, 208 obstructions, keep-out (364.460 248.900 404.460 288.900) free on every layer, 117 supply pin shapes as in the DEF, open on M9 Pad
    read dbe_top.def (OpenROAD): 156692 instances, 303 pins, 38465 nets
    read dbe_top_bumps.csv (OpenROAD): 39 bumps (VDD 20 on 60 pin shapes, VSS 19 on 57 pin shapes), each on a M9 strap of its own net, every supply pin of the DEF under one
    read dbe_top_func.sdc (OpenSTA, fast): every object matched, 3 clocks, 3 reference registers, no source or absolute path
    read dbe_slice.lef (OpenROAD): class BLOCK, 124.74 x 124.74 um, 146 signal pins on M4 M5, 1 power and 1 ground pin on M6, 10 obstructions
    handoff: 25 of 25 views read

Against release 1.0 (``handoff-2``, ``handoff-3``): the same outline, 301
signal pins, supply pins, keep-out and 39 bumps; 208 obstructions in the
top's abstract against 204, and 156,692 instances against 151,330 in the
top's DEF. The slice's views come from the same layout as release 1.0's.

Not checked: the Liberty views against sign-off's timing of the block, and
any chip flow reading the views.
