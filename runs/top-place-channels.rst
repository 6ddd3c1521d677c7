top-place-1 to 3: the slice channels
====================================

The first three placements of the top, with the slice views of run
``slice-route-1``, on the RTL of commit ``a7fd30a``. They decided the width
of the channels between the slices and how the placer treats them. Logs of
runs 1 and 3 are under ``build/flow/runs``.

The first run used the plan's 8 um channels. Global routing overflowed
where the channels cross, since all four slices' pin corners open there
(102 pins on each north edge, 44 on each east edge, all within 40 um of the
corner)::

    [WARNING GRT-9012] 3% of the die asks for more than detailed routing can
    fill, up to 170% near (233.7, 147.1) um.
    Total         10406734       1011612            9.72%       5 /  0 / 11857

The second run widened the channels to 10 um, the most that the targets
allow; the top grows from 401.22 x 286.74 um to 404.46 x 288.90 um. The
third also kept global placement out of the channels with soft blockages,
so that their tracks go to the wires; repair may still put buffers there.

=========== ======= ================ ============ ============
Run         Channel Blockage         Overflow     Hottest area
=========== ======= ================ ============ ============
top-place-1 8 um    none             11,857 edges 170%
top-place-2 10 um   none             1,876 edges  157%
top-place-3 10 um   soft, channels   0            120%
=========== ======= ================ ============ ============

In run 3, 2.8% of the die is still above what detailed routing fills, at
the crossing, so the crossing stays the place to watch when the top is
routed. Its one failing path (-13.9 ps) lies inside the lower sideband's
accumulator, away from the channels, and repair had not yet taken SLVT
cells for it. The hold figures are with ideal clocks.

What was not run
----------------

The top has not had its clock tree, routing or an IR run; the M7 to M9
straps are a first choice.
