flat-timing-2: port budgets counted from the top's own registers
=================================================================

The release-1 run failed flat timing on one port path in ``func``,
``mbist`` and ``capture`` at the slow corner: ``flag_noise_in`` to
``u_datapath.u_frame_ctrl.noise_q``, -20.75 ps. Sign-off passed the same
path with the slice read as its timing view.

Cause
-----

The port budgets count from a reference register, the one nearest the mean
clock arrival of the registers that the constraints' ``at_mean_arrival``
sees. With the slices as timing views and the memories left out, those are
the top's own 4,731 registers on ``core_clk``, whose mean at SS is 438 ps.
Read flat, the same call also saw every slice register and the memories, and
picked ``u_slice0/u_pfb.mem_wdata[50]`` at 497 ps. Every input budget then
started 59 ps later than in sign-off, and the noise flag's path, which has
the least room of the ports, went negative. Paths across the slice
boundary were not touched by this and passed.

Fix
---

The top's constraints take their reference from a procedure named in
``::port_reference_proc`` when one is set, and from ``at_mean_arrival``
otherwise, so sign-off and the flow read the same constraints as before.
The flat scripts set it to ``flat_port_reference`` (in
``scripts/flat_design.tcl``), which averages the clock latency of the top's
edge-triggered registers, leaving out the slice copies, the memories and
any register that drives a clock, and returns the rising-edge register
nearest that mean. A first version also let falling-edge registers be
chosen and picked ``u_tap.tdo_en`` for ``tck``, which the timer takes from
the other edge: ``tdi`` then failed by 433 ps. The reference is now always
a rising-edge register; the mean still counts both edges. The flat
self-test gained a bad input on which every cell is taken for a memory, so
that no reference can be found, and the script stops there (seen to fail
with ``no register of the top is clocked by core_clk``).

Results
-------

Run on the layouts of release-1 (``/work/release/build``, commit 1f6ee28),
with the scripts of commit b52db4a, one mode and corner a session. Slack
in ps.

============ ====== ===== ======== ====== ======= =========== =============
Run          Setup  Hold  Top regs Slices Latches Into slices Out of slices
============ ====== ===== ======== ====== ======= =========== =============
func SS, old -20.75 25.78 -20.75   16.98  0.00    41.72       0.00
func SS      0.00   25.78 6.99     16.98  0.00    69.45       0.00
func FF      116.42 7.43  177.46   221.92 116.42  221.92      116.42
mbist SS     0.00   25.78 6.99     16.98  0.00    69.45       0.00
capture SS   0.00   25.78 6.99     16.98  0.00    34.28       0.00
============ ====== ===== ======== ====== ======= =========== =============

Setup columns are the worst setup slack of the top's registers, the slices'
registers and the lockup latches; the last two are setup over paths that
cross a slice boundary. ``func SS, old`` is release-1's own flat run.

The setup figure of 0.00 is a lockup latch that borrows, as in sign-off.
The references chosen at SS and FF:

======== ========= ============================================== ==============================
Clock    Mean, SS  Reference at SS                                Reference at FF
======== ========= ============================================== ==============================
core_clk 437.98 ps ``u_datapath.u_accumulator_usb.cross0_b_q[3]`` ``u_host_regs.staging[45]``
ring_clk 428.80 ps ``u_ring_node.queue_tail[27]``                 ``u_ring_node.queue_tail[16]``
tck      320.39 ps ``u_tap.dr_shift[25]``                         ``u_tap.dr_shift[38]``
======== ========= ============================================== ==============================

For ``ring_clk`` and ``tck`` these are the registers that sign-off's
``effective.sdc`` of the same layout names at each corner. For ``core_clk``
sign-off named ``u_datapath.u_accumulator_usb.u_square_0.high_q[6]`` at SS
and ``u_datapath.u_accumulator_lsb.wdata_q[10]`` at FF. The mean at SS is
the 438 ps that the top's own registers give, so both choices sit near the
same mean, but the reason for the different pick was not traced: the two
procedures may count slightly different register sets.

``shift`` at both corners and ``mbist`` and ``capture`` at FF were not run
here; they passed in release-1 with the old reference, and the whole set of
eight runs is part of the next ``make signoff``.
