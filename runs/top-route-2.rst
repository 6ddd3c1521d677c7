top-route-2: the top's tree evened out
======================================

The top routed again after ``top-route-1``, with one change: once the clock
trees are built and the constraints read again, the tree is evened out to
the same 30 ps bound before setup and hold repair. The slice was rebuilt in
the same run (``slice-route-2``), whose chains now end at whichever of their
two ends lies nearer the scan output port. RTL of commit ``a7fd30a``; slack
and hold are the layout tool's own, on its extraction.

=============================== ============== ==============
Figure                          top-route-1    top-route-2
=============================== ============== ==============
Setup WNS after the tree        -5.7 ps        -1.1 ps
Setup WNS / TNS after routing   -27.3 / -516   0.0 / 0 ps
Hold WNS after routing          +9.4 ps        -4.4 ps
Hold buffers (tree, routing)    340, 1,006     343, 951
Router violations               0              0
SLVT share                      0.02%          0%
=============================== ============== ==============

The remaining hold miss is a scan shift path inside the window store
(``u_datapath.u_window.win_coef[39]`` to ``win_coef[19]``), which the flow
times at the functional clock with the scan enable free. The latency report
still shows the top's registers over a wide span (the slices' pins at 128
ps, the latest register at 520 ps)::

    network latency u_slice2/core_clk                          127.78
    network latency u_host_regs.noise_sel[1]$_DFFE_PP_/CLK     520.28

so whether the port registers sit within sign-off's band around the mean
arrival has not been shown. Sign-off has not timed this database, and the
top has no GDS or IR run yet.
