release-1: make signoff in a clean clone
========================================

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
the repository with an empty build folder. It started at commit bdd45cf at
03:03. The top's sign-off check of slack on ``top-route-13`` had failed by
then (setup -9.7 ps on five window read paths, see ``top-route-13``), so
the run was stopped in the top's eco stage, the margin of ``top-route-14``
was committed as 1f6ee28, and ``make signoff`` was started again at 03:32
in the same clone after ``git pull``. The content stamps let it rerun only
the top's eco and finish stages, since nothing else that the stages read
had changed between the two commits; the slice and the top's earlier stages
are those built from empty in the first start. Everything below comes from
the second start.

Sign-off
--------

::

    SIGNOFF PASS dbe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dbe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=========================== ================== ==================
Figure                      dbe_slice          dbe_top
=========================== ================== ==================
Setup, worst of all modes   +17.0 ps           0.0 ps (latch)
Hold, worst of all modes    +6.9 ps            +4.6 ps
Static drop VDD / VSS       0.263% / 0.217%    1.47% / 1.54%
Power, streaming workload   47.2 mW            269.0 mW
DRC windows run             36 of 169          238 of 1,189
Coverage, lines / branches  99.9% / 99.8%      98.8% / 97.2%
Mutants, all / control      29 / 19 of 30 / 20 28 / 19 of 30 / 20
Die area                    15,560 um2         116,848 um2
Synthesized cells           27,942             27,560
=========================== ================== ==================

Compared with the top's first whole run (20 December, 20:10), which failed
static drop (6.64%), DRC (1,085 markers of M4.W.3) and port buffers (tms and
trst_n), all three now pass.

The project's own checks
------------------------

::

    PASS signoff dbe_slice: SIGNOFF PASS, 34 of 34 checks pass or do not apply
    PASS signoff dbe_top: SIGNOFF PASS, 34 of 34 checks pass or do not apply
    PASS scan-sim dbe_slice: 12 chains of 630 to 631 flops, 0 lockup latches, 2039 shift cycles (4 s)
    PASS scan-sim dbe_top: 48 chains of 736 to 736 flops, 49 lockup latches, 2352 shift cycles (15 s)
    PASS mbist-sim: no fault 0x000000001F, slice fault 0x008000001F (slice 2 FFT stage 2), top fault 0x000000081F (weights B bank 1) (43 s)
    PASS four-state dbe_slice: 3022 core cycles, 3 control outputs, all known by 1.8 ns (2 s)
    PASS four-state dbe_top: 8151 core cycles, 6 control outputs, all known by 13.3 ns (7 s)
    FAIL flat-timing: func slow setup_wns -20.75 ps, func slow top_setup_wns -20.75 ps, mbist slow setup_wns -20.75 ps; setup -20.75 ps (func slow), -20.75 ps without the lockup latches, hold 4.61 ps (shift fast), 8 modes and corners (45.3 min)
    PASS flat-clocks: core_clk read flat: slow 45.50 ps skew, 44.71 ps across the slice boundary; fast 36.54 ps skew, 36.54 ps across the slice boundary (7.8 min)
    PASS clock-arrival: slice registers at most 33.13 ps from the top's mean (slow, u_slice1), limit 44.44 ps (0 s)
    PASS scan-power: dbe_slice shift 16.9 mW against streaming 47.2 mW; dbe_top shift 101.8 mW against streaming 269.0 mW (9.1 min)
    PASS utilization dbe_slice: 54.01% of the core at the floorplan, target 54%; 54.68% placed, at most 56.5% (1 s)
    PASS scan-chains dbe_slice: 12 chains traced, 7570 of 7570 scan flops in chains (1 s)
    PASS scan-balance dbe_slice: 630 to 631 flops, 0.16% below the longest, at most 5% (1 s)
    PASS floorplan dbe_slice: 55 of 55 checks pass (1 s)
    PASS scan-chains dbe_top: 48 chains traced, at most 48, 35328 of 35328 scan flops in chains (2 s)
    PASS scan-balance dbe_top: 736 to 736 flops, 0.00% below the longest, at most 5% (2 s)
    PASS floorplan dbe_top: 113 of 113 checks pass (2 s)
    PASS slvt dbe_slice: 0.00% of 30078 cells, limit 35% (0 s)
    PASS slvt dbe_top: 0.00% of 33576 cells, limit 35% (1 s)
    SIGNOFF CHECKS FAIL: 19 of 20 passed; failed: flat-timing

The run took 139 minutes, 31 of them in the top's eco stage, 45 in flat
timing and about 45 in the two sign-off runs.

Flat timing fails on one path, the same in func, mbist and capture at the
slow corner: ``flag_noise_in`` into ``u_datapath.u_frame_ctrl.noise_q``,
-20.75 ps. Every path across the slice boundary passes flat (setup into
the slices +41.7 ps, out of them 0.0 ps at a lockup latch that borrows,
hold +91.6 and +101.0 ps), and sign-off passes the same port with the
slices as timing views. The port's budget (445 ps) counts from the mean
clock arrival at the port registers. The constraints pick the register
nearest that mean among every ``core_clk`` register that the timer sees,
and in the flat netlist most of them lie in the slices, so the reference
becomes ``u_slice0/u_pfb.mem_wdata[50]``, whose clock arrives at 497 ps
with the late derate against 438 ps for the top's own port registers that
sign-off takes. The input's external delay therefore starts 59 ps later in
the flat run. The flat script must take its reference among the top's own
port registers, as sign-off does; that change and a new flat run have not
been made, so the check stays failed at this commit. The slices' registers
lie within 33.1 ps of the top's mean (``clock-arrival``), inside the
44.4 ps that the check allows.

Not run: ``make handoff``, which collects the views of this run; the
top's timing views were written by its finish stage.
