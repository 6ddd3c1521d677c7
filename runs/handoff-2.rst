handoff-2: top abstract clear of the keep-out, one row per bump, SDC at every corner
=====================================================================================

We rebuilt the hand-off views of release 1.0 with three fixes to the
hand-off step. The layouts are release-3's (commit 843e849), unchanged: the
finish stage was not rerun, and the final DEF, GDS and netlist of both
levels and the layout's own abstract keep their release dates and
contents. ``make handoff NUM_CORES=4`` ran at commit a108da9 in 22 min 47 s
and read 25 of 25 views back, and ``make handoff-self-test NUM_CORES=4``
then failed each bad view for its own reason (2 min 13 s).

Cause and fix
-------------

The top's abstract comes from the finish stage, whose
``write_abstract_lef -bloat_occupied_layers`` puts one rectangle over the
whole outline on every layer, Pad included. It covered the PLL keep-out,
where the chip places its PLL, and the M9 supply pins under the bumps.
``make handoff`` now writes the top's abstract itself from that abstract
and the final DEF. The pins are kept as they are. Each layer's obstruction
is the outline less the keep-out, which is the rectangle that the DEF
blocks on every routing layer. On M9 the supply pin shapes are cut out too,
and on Pad the 16 um square over every bump. The read-back takes the
keep-out from the DEF again and fails if an obstruction or pin shape of the
abstract lies in it, if the abstract's supply pins differ from the DEF's,
or if an obstruction on M9 or above covers a supply pin.

The bump list had one row per M9 pin shape, three for each bump. It now
has one row per bump. The pads are found from the DEF's supply pins: the
pieces of one net that share a span along the straps form one pad, and its
edges across the straps are where a strap piece is cut short, so no bump
position is typed in. Each row gives the centre, the net, the pad size, the
strap of its own net nearest the centre and the number of pin shapes under
it, and the header gives the count per rail. The read-back holds every row
to an M9 strap of its own net under its centre and every supply pin shape
of the DEF to exactly one bump of its net, and checks the counts.

Each mode's stand-alone SDC was read against the netlist with the slow
Liberty views only. The netlist, the SPEF and the four SDC files of each
level are now read in one OpenSTA session per corner, slow, typical and
fast, and every line names its corner. Bumps and keep-out are options per
level (``HANDOFF_BUMPS_LEVEL`` and ``HANDOFF_KEEPOUT_LEVEL`` in the
Makefile), so that a later level of the top can take them.

Results
-------

Lines from the read-back of ``make handoff`` (the slice's lines and the
modes and corners not shown read the same way)::

    read dbe_top.lef (OpenROAD): class BLOCK, 404.46 x 288.9 um, 301 signal pins on M4 M5, 1 power and 1 ground pin on M9, 204 obstructions, keep-out (364.460 248.900 404.460 288.900) free on every layer, 117 supply pin shapes as in the DEF, open on M9 Pad
    read dbe_top.def (OpenROAD): 151330 instances, 303 pins, 37017 nets
    read dbe_top_bumps.csv (OpenROAD): 39 bumps (VDD 20 on 60 pin shapes, VSS 19 on 57 pin shapes), each on a M9 strap of its own net, every supply pin of the DEF under one
    read dbe_top.v (OpenSTA, typical): linked, 151330 instances (117739 taps, fill and decaps), 301 ports, 18 libraries from asap7sc7p5t_INVBUF_RVT_TT_nldm_211120
    read dbe_top_func.sdc (OpenSTA, slow): every object matched, 3 clocks, 3 reference registers, no source or absolute path
    read dbe_top_func.sdc (OpenSTA, typical): every object matched, 3 clocks, 3 reference registers, no source or absolute path
    read dbe_top_func.sdc (OpenSTA, fast): every object matched, 3 clocks, 3 reference registers, no source or absolute path
    read dbe_slice_capture.sdc (OpenSTA, fast): every object matched, 1 clock, 1 reference register, no source or absolute path
    handoff: 25 of 25 views read

========================================= ============================ ============================
View                                      release-3 (843e849)          handoff-2 (a108da9)
========================================= ============================ ============================
Obstructions of ``dbe_top.lef``           14, one per layer over the   204
                                          whole outline
Obstructions in the keep-out              14                           0
Supply pin shapes on M9                   117, under the M9            117, the same, open on M9
                                          obstruction                  and Pad
Rows of ``dbe_top_bumps.csv``             117, one per pin shape       39, one per bump
                                                                       (VDD 20, VSS 19)
SDC reads                                 8, slow corner               24, slow, typical and fast
Views read                                25 of 25                     25 of 25
========================================= ============================ ============================

A one-off script, not kept, summed the new abstract's rectangles. On every
layer they do not overlap. Below M9 they cover the outline less the keep-out
exactly. On M9 the area left open equals that of the 117 pin shapes, and on
Pad that of 39 squares of 16 um. The 39 bumps are the positions of the
table in *Integration notes*. The SDC files written in this run hold the
same lines as release-3's, and only the order of the memories'
``set_timing_derate`` lines differs.

Self-test
---------

``make handoff-self-test`` now also reads the top's layout views with two
bad copies: the abstract as the finish stage writes it, and a bump list
whose first bump carries the other rail's net. Its read of the top::

    FAIL dbe_top.lef (OpenROAD): 14 obstructions or pin shapes lie in the keep-out (364.460 248.900 404.460 288.900), the first obstruction on LVTN (0.000 0.000 404.460 288.900)
    read dbe_top.def (OpenROAD): 151330 instances, 303 pins, 37017 nets
    FAIL dbe_top_bumps.csv (OpenROAD): bump 1 (VSS at 27.230 44.450) lands on a VDD strap at 25.667
    handoff: FAIL, 1 of 3 views read

The slice's bad SDC files now fail at each corner, for example
``FAIL dbe_slice_func.sdc (OpenSTA, typical): Warning 366: dbe_slice_func.sdc
line 475, port 'samp_valid' not found.``, and the run ends with
``handoff: FAIL, 5 of 9 views read`` as before. During development the
read-back was also seen to fail on an abstract with one Pad rectangle over
a VSS pin (``covers the VSS pin``), on one with a VDD pin shape removed
(``116 supply pin shapes, the DEF 117``), on a bump list with one row
removed (``is under 0 bumps``), on one that named the neighbouring VSS
strap for a VDD bump, on one whose header count per rail was wrong, and on
the slice's layout read as if it had to carry a keep-out (``no keep-out``).

What failed or went unchecked
-----------------------------

Nothing failed. The new abstract was read by OpenROAD alone, and no chip
flow placed the block with a PLL in the keep-out or bumps over its pins.
The Liberty views were read but not compared with sign-off's timing of the
block. The memories have one Liberty view, typical, so the slow and fast
reads take the memory cells from it. The step that finds a pad relies on
square pads and on a strap piece cut short at each pad, which holds for
all 39 bumps here. A pad whose edges the pieces leave open fails the
hand-off rather than being guessed.

The level ``dbe_top_eco1`` could not be tried. The script takes the level's
name as the name of its design, macro, GDS top cell and Liberty cell, as it
did before, so that level's final files must use it. The README still lists
the three fixed items as open, since this change did not touch it.

The worktree's ``scripts/extract_spef.tcl`` was newer than the build's
extraction only because of its checkout date (the file is unchanged since
843e849), so its date was set back to that of the slice's final DEF. Make
then found both extractions up to date and did not rerun them.
