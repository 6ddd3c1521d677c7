handoff-5: hand-off views of release 2.1
========================================

``make handoff NUM_CORES=4`` ran at commit 8ad4b55 in the build of
``release-24``, beside that run's sign-off (18.6 minutes), exit 0. It
rebuilt no layout stage, wrote both levels' views into ``build/handoff``
and read each back::

    read dbe_top.gds (KLayout): top cell dbe_top, dbe_slice merged (378648 instances, as in dbe_slice.gds), 416 cells, 404.46 x 288.90 um, no shapes in fakeram7_128x64 fakeram7_256x32 fakeram_256x128 fakeram_256x64
    read dbe_top.lef (OpenROAD): class BLOCK, 404.46 x 288.9 um, 301 signal pins on M4 M5, 1 power and 1 ground pin on M9, 208 obstructions, keep-out (364.460 248.900 404.460 288.900) free on every layer, 117 supply pin shapes as in the DEF, open on M9 Pad
    read dbe_top.def (OpenROAD): 151409 instances, 303 pins, 37250 nets
    read dbe_top_bumps.csv (OpenROAD): 39 bumps (VDD 20 on 60 pin shapes, VSS 19 on 57 pin shapes), each on a M9 strap of its own net, every supply pin of the DEF under one
    read dbe_slice.lef (OpenROAD): class BLOCK, 124.74 x 124.74 um, 146 signal pins on M4 M5, 1 power and 1 ground pin on M6, 10 obstructions
    handoff: 25 of 25 views read

The same target in the build of ``spin-22`` (the same layout files, in a
working clone whose README and notes were being edited) also read 25 of
25 views with the same counts. Against release 2.0 (``handoff-4``): the
same outline, 301 signal pins, supply pins, keep-out, 39 bumps and 208
obstructions; 151,409 instances in the top's DEF against 156,692, and a
slice laid out anew.

Not checked: the Liberty views against sign-off's timing of the block, and
any chip flow reading the views.
