top-route-1: the top routed, its clock tree unbalanced
======================================================

The first run of the top through clock tree and detailed routing, on the
placement of ``top-place-3`` (10 um channels) and the slice views of
``slice-route-1``, RTL of commit ``a7fd30a``. Slack and hold are the layout
tool's own, on its extraction; sign-off has not timed this database.

Results
-------

================================ ==================================
Figure                           Value
================================ ==================================
Router violations, antennas      0, 0
Setup WNS / TNS                  -27.3 ps / -516 ps
Hold WNS                         +9.4 ps
Hold buffers                     340 after the tree, 1,006 after routing
Threshold flavours               SLVT 0.02% of 33,246 cells
core_clk latency                 slice pins 132 ps, flops 429 to 516 ps, memories up to 542 ps
================================ ==================================

From the reports::

    [INFO CTS-0901]  Latency 233.2 - 516.5 ps, skew 283.3 ps
    network latency u_slice2/core_clk                          132.48
    network latency u_datapath.u_combiner_a...u_macro/clk      542.36
    -27.30   slack (VIOLATED)    adc0_data[3] to u_datapath.u_frame_ctrl.adc_q[3]

Diagnosis
---------

The worst paths are the sample inputs. Their budgets count from the mean
clock arrival at the top's registers (507 ps), but the input registers in
the west column are clocked at 429 ps, so each input loses 78 ps of setup
and needs as much hold delay (up to ten hold buffers an input). The tree
balances the slices' clock pins against their inner latency of about 300 ps
and hangs the memories late, so the top's own registers spread over 90 ps.
The input, output and slice-facing registers must come to the mean arrival.
Run ``top-route-2`` evens the tree out after it is built; taking the
memories' clock pins off before the tree and hanging them on the register
tree after has not been tried.

What was not run
----------------

No GDS of the top, no IR run, no sign-off run.
