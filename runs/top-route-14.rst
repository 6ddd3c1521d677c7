top-route-14: setup repaired with margin in the eco stage
=========================================================

The eco stage now raises every clock's setup uncertainty by 15 ps while it
repairs, so that its last repairs leave room for the difference between its
own extraction and sign-off's (see ``top-route-13``). Only the eco and
finish stages ran again; placement, tree and routing are those of
``top-route-13``. This is the layout of the release run
(``runs/release-1.rst``), built there from an empty build folder.

========================= =============== ================
Figure                    top-route-13    top-route-14
========================= =============== ================
Cell area at eco (um2)    81,028          81,048
Setup after eco, flow     0.00 ps         0.00 ps, with 15 ps in hand
Hold after eco, flow      +7.90 ps        +6.57 ps
Sign-off setup, SS        -9.7 ps         0.0 ps (a lockup latch that borrows)
Sign-off hold             +4.5 ps         +4.6 ps (shift, FF)
Sign-off slack items      81 of 84        84 of 84
Sign-off electrical       25 of 25        25 of 25
========================= =============== ================

The five window read paths that missed now pass. The eco stage's repair
took 47 rounds and about 31 minutes, as before, most of them for pins that
the router counts as disturbed by switching neighbours.

A sign-off run of ``slack`` and ``electrical`` on the release build gave::

    PASS  electrical   25 of 25 items passed
    PASS  slack        84 of 84 items passed
    figures: period_ns=0.8888 setup_slack_ns=0 hold_slack_ns=0.004609
