slice-route-1: the slice routed
===============================

The slice taken from synthesis to detailed routing and its hand-off views
(DEF, netlist, GDS, abstract LEF, timing views at the slow and fast corner),
on the RTL of commit ``a7fd30a`` (``TAPS`` = 3) with
``constraints/dbe_slice.sdc`` in its flow mode. Slack and hold are the
layout tool's own, on its extraction at both corners; sign-off has not timed
this database. Logs and stage stamps are under
``build/flow/runs/slice-route-1``.

Results
-------

================================ ==================================
Figure                           Value
================================ ==================================
Cells after synthesis            27,948 (7,570 flip-flops)
Die side, utilization placed     124.74 um, 54.74%
Clock tree                       latency 296 to 302 ps, skew 6.5 ps
Hold buffers                     869 after the tree, 581 after routing
Setup WNS / TNS                  +17.3 ps / 0 ps
Hold WNS                         +4.5 ps (margin asked: 6 ps)
Router violations, antennas      0, 0
Threshold flavours               RVT 70%, LVT 30%, SLVT 0%
Scan                             12 chains of 630 or 631 flops
================================ ==================================

From the logs::

    [INFO CTS-0901]  Latency 295.5 - 302.0 ps, skew 6.5 ps, largest slew
    at a register 38.3 ps, wire 9516 um
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    worst slack max 17.32
    worst slack min 4.53

Cause and fix
-------------

The first route left two M4 spacing faults, both at the pin edge of the west
column where two memories abut (y = 38.5 and 80.5 um). The memories now
stand 0.96 um apart. The same run warned that no via fitted between the
memories' M4 pins and an M5 strap pair that lay right over the column's pin
edge; the M5 straps are now set so that pin edges lie midway between pairs
(see the floorplan document). After both changes the route closed with no
fault.

A sign-off run of slack, electrical and clocks on the first routed slice,
before the next change, passed slack in all 72 items (four modes, both
corners) and failed ``port_buffers``: ``scan_out[5]`` and ``scan_out[9]``
met the chains' logic with no buffer between. Each scan output now has a
buffer of its own, which the stitching adds. That sign-off run was not
repeated, and its report was overwritten by another run before its figures
were kept.

The slice was routed once more in run ``slice-route-2``, after its chains
were made to end at whichever of their two ends lies nearer the scan output
port: setup +13.0 ps, hold +5.0 ps, no router violation.

What was not run
----------------

No IR run of the slice's grid, no DRC or LVS deck and no whole sign-off run.
The hold margin of 6 ps was asked for and 4.5 ps reached at the fast corner.
