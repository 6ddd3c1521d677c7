release-2: make signoff from empty at b52db4a
=============================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit b52db4a with an empty build folder, from 06:41 to 09:20 on
20 December, and ended with exit status 0. It was the first run of the flat
timing check after the fix of ``flat-timing-2`` (the port budgets of the
flat run count from the top's own registers).

Its log and reports were lost with the machine before they were copied into
the repository, so this record holds only the lines that were read from the
log at the end of the run; nothing else of it can be checked again. The
release run ``release-3`` was made from empty at a later commit with the
same layout scripts and sources, and is the run that the README, the test
notes and the integration notes cite.

Lines read at the end of the run:

* ``SIGNOFF PASS dbe_slice``: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record.
* ``SIGNOFF PASS dbe_top``: 29 passed; not applicable: frozen, antenna,
  rebuilt, faults, record.
* The figures that ``--record`` wrote were equal to those of ``release-1``,
  so ``runs/signoff.csv`` did not change.
* The project's own checks: 20 of 20 passed. Flat timing: setup 0.00 ps
  (func, slow, at a lockup latch that borrows), 6.99 ps without the lockup
  latches, hold 4.61 ps (shift, fast), 8 modes and corners in 45.5 min.
  Flat clocks: slow 45.50 ps skew, 44.71 ps across the slice boundary; fast
  36.54 ps. Clock arrival 33.13 ps against 44.44 ps. Scan power: slice
  16.9 mW against 47.2 mW, top 101.8 mW against 269.0 mW. Scan shift: 12
  slice chains of 630 to 631 flops, 48 top chains of 736 and 49 lockup
  latches. MBIST (the three-run version of the script at that commit),
  four-state, utilization (54.01% and 54.68%), floorplan (55 of 55, 113 of
  113) and SLVT (0%) passed.

Compared with ``release-1``, the one check that had failed there, flat
timing (-20.75 ps on ``flag_noise_in``), passed.
