top-route-15: revision 2.0's top with release 1.0's pins
========================================================

The first layout of revision 2.0 (commit 92507f8, ``release-20``) let the
pin placer choose the ports' positions for the new netlist, and it moved
271 of the 301 signal pins. Commit b27b86e places every port from
``flow/dbe_top/pins.tsv``, written by ``scripts/pin_table.py`` from release
1.0's final DEF, and commit 8d67330 mends a fault of that change (the pin
loop's variables overwrote the die's width and height, which put the
keep-out's routing blockages off the die and let supply straps into the
keep-out; the release run of 0975d09 showed it in the floorplan check's
keep-out item and was stopped). The top was then laid out from synthesis in
the working build at commit 8d67330, and sign-off checked its slack and
electrical limits (``--only slack,electrical``). A release run of
8d67330, started beside that build, was stopped once the build showed the
miss; no release run of this layout finished.

The pin table written from the final DEF equals ``pins.tsv`` row for row,
and the floorplan stage reports the die at 404.460 x 288.900 um.

========================== ================== ==========================
Figure                     92507f8 (spin-20)  8d67330 (this run)
========================== ================== ==========================
Pins as release 1.0        30 of 301          301 of 301
Eco stage, flow's rounds   met, 1 round       -4.5 ps after 5 rounds
Sign-off setup, SS         0.00 ps (latch)    -17.32 ps
Top registers, SS          10.69 ps           -17.32 ps
Sign-off hold              +11.65 ps          +11.73 ps
Slew limit                 every pin          1 pin at 0.332 ns (0.32)
========================== ================== ==========================

Sign-off's slack check failed setup in func, mbist and capture at SS, five
endpoints by 47.8 ps in all::

    fail setup/func/SS: -0.017317 ns (at least 0),
      u_datapath.u_window.g_tap[0].u_sram.g_256x64.u_macro/rd_out[28] to
      u_mbist.read_word[28]$_DFF_P_/D; 5 of 11859 endpoints miss

The five are window memory 0's read data into the BIST controller's read
word (-17.3 and -9.3 ps) and slice 0's ``chan_data[11]`` into three
crossbar registers (-10.5, -9.6 and -1.2 ps). Both cross a long distance:
the memory's data runs through six buffers (560 ps) to a register placed
far from the west column, and the slice output through a BUFx4 whose wire
takes 219 ps, the one pin over the slew limit (``load_slew14255/A``). The
flow's timing on sign-off's parasitics read the same miss (-17.53 ps), so
the extraction fix holds; the repair rounds on those parasitics could not
close it, since sizing and buffering do not shorten the wires.

The BIST read word sits far from the window memories in both layouts:
``u_mbist.read_word[28]`` is placed at x 345.0 um here and at 340.5 um in
92507f8, while window memory 0 stands at the west edge (x 2.2 um), so the
path met in 92507f8 only by its margin. With release 1.0's pins the
crossbar's ``s2b[11]`` also moved 12 um further from slice 0 (to x 324.1
um from 312.3 um). The next step is at placement:
read the placement of these registers against the window column and slice
0's pins, and keep them near their sources (for example by placement
regions or by the placer's timing weights), judged at global route; then
the release run.

Not run: the whole sign-off of this layout, the own checks, and a release
run. The documents still describe the layout of 92507f8.
