handoff-3: hand-off views of release 1.0 and revision 1.1
=========================================================

``make handoff NUM_CORES=4`` ran at commit b301005 on the build that
``eco1-1`` signed off: release-3's layouts of both levels and revision 1.1's
eco stage on top of them. It wrote the views of release 1.0 into
``build/handoff`` and those of revision 1.1, made from a folder that holds
the release slice and the revision's top under the levels' names, into
``build/handoff/revision-1.1``. Each set read back 25 of 25 views, in about
55 minutes for both. A first start failed at once, because another make
extracted the same layouts into ``build/flat`` at the same moment; the
extractions were deleted and the run started again.

Revision 1.1 differs from the release only where the eco stage changed the
top: 33 more instances in the DEF (37 cells added and 28 removed, and 96
fill cells placed where 72 were cleared), nine more nets, and the same pins,
obstructions, keep-out and bumps. The abstract and bump lines read the same
for both::

    read dbe_top.lef (OpenROAD): class BLOCK, 404.46 x 288.9 um, 301 signal pins on M4 M5, 1 power and 1 ground pin on M9, 204 obstructions, keep-out (364.460 248.900 404.460 288.900) free on every layer, 117 supply pin shapes as in the DEF, open on M9 Pad
    read dbe_top_bumps.csv (OpenROAD): 39 bumps (VDD 20 on 60 pin shapes, VSS 19 on 57 pin shapes), each on a M9 strap of its own net, every supply pin of the DEF under one

Release 1.0, then revision 1.1::

    read dbe_top.def (OpenROAD): 151330 instances, 303 pins, 37017 nets
    read dbe_top_func.sdc (OpenSTA, fast): every object matched, 3 clocks, 3 reference registers, no source or absolute path
    handoff: 25 of 25 views read

    read dbe_top.def (OpenROAD): 151363 instances, 303 pins, 37026 nets
    read dbe_top_func.sdc (OpenSTA, fast): every object matched, 3 clocks, 3 reference registers, no source or absolute path
    handoff: 25 of 25 views read

Not checked: the Liberty views of revision 1.1 against sign-off's timing of
it, and any chip flow reading the views. ``make handoff-self-test`` reads
the release's folder only.
