.. Written by make -f Makefile -f tools/unit_cells.mk BUILD=build/unit-cells/run-2 unit-cells (scripts/unit_cells.py); edits are overwritten.

Cells by unit
-------------

Both levels are synthesized again by the flow's own synthesis script, with
its libraries, excluded cells and constraints, but with every module of the
RTL kept as a group of cells. Logic is still optimised across the module
borders as in the flow's flat netlist, and each cell is then put in one
module, so the units add up to the flow's totals cell for cell. A gate that
merges logic of two modules is counted in one of them, and a module without
registers of its own can be merged into the one around it, which then
counts its cells. The own logic of a level or of a wrapper is mostly the
inverters and buffers on the signals between its units. The column *Closed
borders* comes from one more synthesis in which no logic crosses a module
border. Its difference from *Cells* shows how much of a unit depends on
optimisation across its borders, and its total is the level's size without
that optimisation.

Cells are standard cells, flip-flops included. Memories, and at the top the
four slices, are macros and counted apart. *Flop inverters* are the
inverters whose input is a flip-flop's output. Every flip-flop maps to
DFFHQN, the cell that the scan swap replaces, whose only output is
inverted, and registers keep their polarity, so a register whose reader
cannot take the inverted value gets an inverter. Area is the standard
cells' area in the slow-corner Liberty before the scan swap, which enlarges
every flip-flop. Layout adds taps, buffers and clock trees to these
counts.

Slice
~~~~~

Synthesized on 2026-12-21 02:25:43 UTC from the sources of commit 1192dfb,
with no change to its sources.

.. list-table::
   :header-rows: 1
   :widths: 24 18 8 7 9 9 9 7 9

   * - Unit
     - Module
     - Cells
     - Share
     - Flip-flops
     - Flop inverters
     - Area (um2)
     - Macros
     - Closed borders
   * - ``u_fft``
     - ``dbe_fft``
     - 20,592
     - 73.7%
     - 6,319
     - 1,369
     - 3,392.2
     - 2
     - 22,132
   * - ``u_fft.g_stage[3].u_stage``
     - ``dbe_fft_flop_stage``
     - 2,819
     - 10.1%
     - 2,340
     - 63
     - 734.9
     -
     - 2,958
   * - ``u_fft.g_twiddle[4].u_twiddle``
     - ``dbe_fft_twiddle``
     - 2,539
     - 9.1%
     - 270
     - 139
     - 331.7
     -
     - 2,729
   * - ``u_fft.g_twiddle[6].u_twiddle``
     - ``dbe_fft_twiddle``
     - 2,422
     - 8.7%
     - 266
     - 141
     - 319.4
     -
     - 2,571
   * - ``u_fft.g_twiddle[2].u_twiddle``
     - ``dbe_fft_twiddle``
     - 2,390
     - 8.6%
     - 274
     - 147
     - 318.3
     -
     - 2,526
   * - ``u_fft.g_twiddle[8].u_twiddle``
     - ``dbe_fft_twiddle``
     - 2,352
     - 8.4%
     - 261
     - 129
     - 313.7
     -
     - 2,533
   * - ``u_fft.g_stage[4].u_stage``
     - ``dbe_fft_flop_stage``
     - 1,790
     - 6.4%
     - 1,188
     - 64
     - 409.1
     -
     - 1,805
   * - ``u_fft.g_stage[5].u_stage``
     - ``dbe_fft_flop_stage``
     - 1,092
     - 3.9%
     - 612
     - 64
     - 231.2
     -
     - 1,235
   * - ``u_fft.g_stage[6].u_stage``
     - ``dbe_fft_flop_stage``
     - 938
     - 3.4%
     - 324
     - 65
     - 157.4
     -
     - 937
   * - ``u_fft.u_stage2``
     - ``dbe_fft_sram_stage``
     - 815
     - 2.9%
     - 115
     - 108
     - 102.0
     - 1
     - 879
   * - ``u_fft.g_stage[8].u_stage``
     - ``dbe_fft_flop_stage``
     - 707
     - 2.5%
     - 108
     - 61
     - 94.0
     -
     - 747
   * - ``u_fft.g_stage[7].u_stage``
     - ``dbe_fft_flop_stage``
     - 646
     - 2.3%
     - 180
     - 63
     - 104.4
     -
     - 806
   * - ``u_fft.u_stage1``
     - ``dbe_fft_sram_stage``
     - 620
     - 2.2%
     - 104
     - 69
     - 83.7
     - 1
     - 782
   * - ``u_fft.g_stage[9].u_stage``
     - ``dbe_fft_flop_stage``
     - 550
     - 2.0%
     - 70
     - 71
     - 71.5
     -
     - 722
   * - ``u_fft.u_half_clock``
     - ``dbe_clock_gate``
     - 1
     - 0.0%
     - 0
     - 0
     - 0.3
     -
     - 1
   * - ``u_fft``, own logic
     -
     - 911
     - 3.3%
     - 207
     - 185
     - 120.8
     -
     - 901
   * - ``u_split``
     - ``dbe_split``
     - 3,930
     - 14.1%
     - 478
     - 313
     - 514.4
     -
     - 3,937
   * - ``u_pfb``
     - ``dbe_pfb``
     - 2,037
     - 7.3%
     - 375
     - 301
     - 280.7
     - 2
     - 2,171
   * - ``u_reorder``
     - ``dbe_reorder``
     - 583
     - 2.1%
     - 167
     - 127
     - 83.4
     - 2
     - 654
   * - ``u_mbist``
     - ``dbe_mbist``
     - 481
     - 1.7%
     - 112
     - 49
     - 71.0
     -
     - 587
   * - ``u_pack``
     - ``dbe_pack``
     - 87
     - 0.3%
     - 51
     - 33
     - 16.5
     -
     - 104
   * - ``dbe_slice``, own logic
     -
     - 232
     - 0.8%
     - 68
     - 140
     - 29.1
     -
     - 151
   * - **Total**
     -
     - **27,942**
     - 100%
     - **7,570**
     - **2,332**
     - **4,387.3**
     - 6
     - 29,736

The rows below ``u_fft`` are its parts and add up to its row, so the total
leaves them out. The units add up to 27,942 standard cells with 7,570
flip-flops and 4,387.3 um2. The flow's own synthesis of the same sources
reports 27,948 cells (these 27,942 and the 6 memories), 7,570 registers and
7,139.2 um2, of which the memories take 2,751.9 um2. Every kind of cell
comes out in the same number in both runs. With closed borders the level
takes 29,736 cells and 7,572 flip-flops.

By module, summed over its instances, each with its own cells only (the
modules kept inside it have rows of their own):

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 8 9 9 10 10

   * - Module
     - Instances
     - Cells
     - Share
     - Flip-flops
     - Flop inverters
     - Area (um2)
     - Closed borders
   * - ``dbe_fft_multiplier``
     - 8
     - 6,726
     - 24.1%
     - 632
     - 390
     - 891.6
     - 6,869
   * - ``dbe_fft_delay_line``
     - 7
     - 6,153
     - 22.0%
     - 4,572
     - 67
     - 1,510.9
     - 4,608
   * - ``dbe_split``
     - 1
     - 3,930
     - 14.1%
     - 478
     - 313
     - 514.4
     - 3,298
   * - ``dbe_fft_twiddle``
     - 4
     - 2,977
     - 10.7%
     - 439
     - 166
     - 391.5
     - 2,321
   * - ``dbe_fft_flop_stage``
     - 7
     - 2,389
     - 8.5%
     - 250
     - 384
     - 291.6
     - 504
   * - ``dbe_pfb``
     - 1
     - 2,034
     - 7.3%
     - 375
     - 300
     - 280.4
     - 2,021
   * - ``dbe_fft_sram_stage``
     - 2
     - 1,282
     - 4.6%
     - 219
     - 109
     - 175.2
     - 488
   * - ``dbe_fft``
     - 1
     - 911
     - 3.3%
     - 207
     - 185
     - 120.8
     - 901
   * - ``dbe_reorder``
     - 1
     - 543
     - 1.9%
     - 167
     - 107
     - 80.7
     - 568
   * - ``dbe_mbist``
     - 1
     - 481
     - 1.7%
     - 112
     - 49
     - 71.0
     - 587
   * - ``dbe_slice``
     - 1
     - 232
     - 0.8%
     - 68
     - 140
     - 29.1
     - 151
   * - ``dbe_sram``
     - 6
     - 196
     - 0.7%
     - 0
     - 89
     - 13.4
     - 326
   * - ``dbe_pack``
     - 1
     - 87
     - 0.3%
     - 51
     - 33
     - 16.5
     - 104
   * - ``dbe_clock_gate``
     - 1
     - 1
     - 0.0%
     - 0
     - 0
     - 0.3
     - 1
   * - **Total**
     -
     - **27,942**
     - 100%
     - **7,570**
     - **2,332**
     - **4,387.3**
     - 29,736

Top
~~~

Synthesized on 2026-12-21 02:26:14 UTC from the sources of commit 1192dfb,
with no change to its sources.

.. list-table::
   :header-rows: 1
   :widths: 24 18 8 7 9 9 9 7 9

   * - Unit
     - Module
     - Cells
     - Share
     - Flip-flops
     - Flop inverters
     - Area (um2)
     - Macros
     - Closed borders
   * - ``u_datapath``
     - ``dbe_datapath``
     - 23,556
     - 85.5%
     - 4,222
     - 2,660
     - 3,383.4
     - 11
     - 25,883
   * - ``u_datapath.u_accumulator_usb``
     - ``dbe_accumulator``
     - 5,295
     - 19.2%
     - 864
     - 586
     - 753.0
     - 2
     - 5,703
   * - ``u_datapath.u_accumulator_lsb``
     - ``dbe_accumulator``
     - 5,269
     - 19.1%
     - 864
     - 589
     - 749.7
     - 2
     - 5,684
   * - ``u_datapath.u_combiner_b``
     - ``dbe_combiner``
     - 4,627
     - 16.8%
     - 709
     - 416
     - 657.1
     - 2
     - 5,107
   * - ``u_datapath.u_combiner_a``
     - ``dbe_combiner``
     - 4,613
     - 16.7%
     - 709
     - 429
     - 655.1
     - 2
     - 5,113
   * - ``u_datapath.u_window``
     - ``dbe_window``
     - 1,250
     - 4.5%
     - 350
     - 301
     - 184.8
     - 3
     - 1,461
   * - ``u_datapath.u_spectrum_ctrl``
     - ``dbe_spectrum_ctrl``
     - 578
     - 2.1%
     - 188
     - 52
     - 91.8
     -
     - 711
   * - ``u_datapath.u_host_port``
     - ``dbe_host_port``
     - 450
     - 1.6%
     - 183
     - 1
     - 85.7
     -
     - 629
   * - ``u_datapath.u_xbar``
     - ``dbe_xbar``
     - 397
     - 1.4%
     - 128
     - 1
     - 72.0
     -
     - 529
   * - ``u_datapath.u_integration``
     - ``dbe_integration``
     - 343
     - 1.2%
     - 114
     - 51
     - 54.4
     -
     - 409
   * - ``u_datapath.u_frame_ctrl``
     - ``dbe_frame_ctrl``
     - 241
     - 0.9%
     - 113
     - 43
     - 43.0
     -
     - 329
   * - ``u_datapath``, own logic
     -
     - 493
     - 1.8%
     - 0
     - 191
     - 36.8
     -
     - 208
   * - ``u_mbist``
     - ``dbe_mbist``
     - 1,183
     - 4.3%
     - 197
     - 117
     - 173.5
     -
     - 1,353
   * - ``u_ring_node``
     - ``dbe_ring_node``
     - 1,083
     - 3.9%
     - 321
     - 186
     - 166.8
     -
     - 1,202
   * - ``u_host_regs``
     - ``dbe_host_regs``
     - 540
     - 2.0%
     - 194
     - 27
     - 95.3
     -
     - 764
   * - ``u_host_bridge``
     - ``dbe_host_bridge``
     - 306
     - 1.1%
     - 100
     - 6
     - 53.0
     -
     - 323
   * - ``u_tap``
     - ``dbe_tap``
     - 215
     - 0.8%
     - 54
     - 38
     - 35.6
     -
     - 220
   * - ``u_mbist_ctrl``
     - ``dbe_mbist_ctrl``
     - 55
     - 0.2%
     - 26
     - 14
     - 10.1
     -
     - 98
   * - ``u_ring_reset``
     - ``dbe_reset_sync``
     - 10
     - 0.0%
     - 4
     - 4
     - 1.7
     -
     - 11
   * - ``u_core_reset``
     - ``dbe_reset_sync``
     - 10
     - 0.0%
     - 4
     - 4
     - 1.7
     -
     - 11
   * - ``dbe_top``, own logic
     -
     - 602
     - 2.2%
     - 1
     - 519
     - 29.3
     - 4
     - 53
   * - **Total**
     -
     - **27,560**
     - 100%
     - **5,123**
     - **3,575**
     - **3,950.4**
     - 15
     - 29,918

The rows below ``u_datapath`` are its parts and add up to its row, so the
total leaves them out. The units add up to 27,560 standard cells with 5,123
flip-flops and 3,950.4 um2. The flow's own synthesis of the same sources
reports 27,575 cells (these 27,560, the 11 memories and the 4 slices, which
are placed as blocks), 5,123 registers and 17,021.8 um2, of which the
memories take 13,071.4 um2. Every kind of cell comes out in the same number
in both runs. With closed borders the level takes 29,918 cells and 5,123
flip-flops.

By module, summed over its instances, each with its own cells only (the
modules kept inside it have rows of their own):

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 8 9 9 10 10

   * - Module
     - Instances
     - Cells
     - Share
     - Flip-flops
     - Flop inverters
     - Area (um2)
     - Closed borders
   * - ``dbe_multiplier``
     - 12
     - 8,955
     - 32.5%
     - 960
     - 293
     - 1,235.1
     - 9,411
   * - ``dbe_accumulator``
     - 2
     - 5,730
     - 20.8%
     - 1,092
     - 873
     - 823.5
     - 5,799
   * - ``dbe_combiner``
     - 2
     - 3,177
     - 11.5%
     - 778
     - 635
     - 481.6
     - 3,381
   * - ``dbe_squarer``
     - 4
     - 1,784
     - 6.5%
     - 316
     - 141
     - 264.0
     - 1,896
   * - ``dbe_window``
     - 1
     - 1,244
     - 4.5%
     - 350
     - 298
     - 184.3
     - 1,236
   * - ``dbe_mbist``
     - 1
     - 1,183
     - 4.3%
     - 197
     - 117
     - 173.5
     - 1,353
   * - ``dbe_ring_node``
     - 1
     - 1,077
     - 3.9%
     - 317
     - 184
     - 165.6
     - 1,194
   * - ``dbe_top``
     - 1
     - 602
     - 2.2%
     - 1
     - 519
     - 29.3
     - 53
   * - ``dbe_spectrum_ctrl``
     - 1
     - 578
     - 2.1%
     - 188
     - 52
     - 91.8
     - 711
   * - ``dbe_host_regs``
     - 1
     - 540
     - 2.0%
     - 194
     - 27
     - 95.3
     - 764
   * - ``dbe_datapath``
     - 1
     - 493
     - 1.8%
     - 0
     - 191
     - 36.8
     - 208
   * - ``dbe_host_port``
     - 1
     - 450
     - 1.6%
     - 183
     - 1
     - 85.7
     - 629
   * - ``dbe_xbar``
     - 1
     - 397
     - 1.4%
     - 128
     - 1
     - 72.0
     - 529
   * - ``dbe_integration``
     - 1
     - 343
     - 1.2%
     - 114
     - 51
     - 54.4
     - 409
   * - ``dbe_host_bridge``
     - 1
     - 303
     - 1.1%
     - 98
     - 5
     - 52.3
     - 319
   * - ``dbe_frame_ctrl``
     - 1
     - 241
     - 0.9%
     - 113
     - 43
     - 43.0
     - 329
   * - ``dbe_tap``
     - 1
     - 215
     - 0.8%
     - 54
     - 38
     - 35.6
     - 220
   * - ``dbe_sram``
     - 11
     - 164
     - 0.6%
     - 0
     - 81
     - 11.2
     - 1,345
   * - ``dbe_mbist_ctrl``
     - 1
     - 33
     - 0.1%
     - 12
     - 6
     - 5.7
     - 70
   * - ``dbe_sync``
     - 5
     - 31
     - 0.1%
     - 20
     - 11
     - 6.3
     - 40
   * - ``dbe_reset_sync``
     - 2
     - 20
     - 0.1%
     - 8
     - 8
     - 3.4
     - 22
   * - **Total**
     -
     - **27,560**
     - 100%
     - **5,123**
     - **3,575**
     - **3,950.4**
     - 29,918
