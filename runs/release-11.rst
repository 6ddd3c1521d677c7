release-11: make signoff of both revisions under the release bars
=================================================================

First invocation
----------------

A clean clone of commit 8e8a489 with an empty build folder ran ``make
signoff NUM_CORES=8 SIGNOFF_ARGS=--release`` from 17:33. The build of both
levels and of revision 1.1 took 50 minutes, the top's eco stage most of it,
and gave the same netlists as before:

============================ ================== ==========================
Netlist                      sha256             Same as
============================ ================== ==========================
``dbe_slice/final.v``        8957745fbca2f5b4   release-3
``dbe_top/final.v``          36c8eb19c9a858a6   release-3
``dbe_top_eco1/final.v``     10db41645dfa019f   eco1-1 (DEF equal too)
============================ ================== ==========================

Sign-off then passed the slice and the release top under the release bars::

    SIGNOFF PASS dbe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dbe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The sign-off of ``dbe_top_eco1`` failed every check at once::

    ERROR design       0 of 1 items passed, 0 s
            error run: design: there is no file build/dbe_top_eco1/design.json
    SIGNOFF FAIL dbe_top_eco1 (not signed off): 1 passed; failed: design, bench, ...

``make signoff`` built the revision's layout but not its design file, which
the sign-off configuration names; on the working build it had been made by
``make eco-source``, and CI makes it the same way. Commit ed2d4ce makes
``make signoff`` depend on it. The run was stopped during the own checks.

Second invocation
-----------------

The same clone, updated to commit ed2d4ce, ran ``make signoff
NUM_CORES=8 SIGNOFF_ARGS=--release`` again in the same build from 19:03.
Every layout stage was up to date by content, so it went straight to the
three sign-off runs and the own checks.
