{
  "top": "dbe_top",
  "files": [
    "rtl/dbe_pkg.sv",
    "rtl/dbe_accumulator.sv",
    "rtl/dbe_clock_gate.sv",
    "rtl/dbe_combiner.sv",
    "rtl/dbe_datapath.sv",
    "rtl/dbe_fft.sv",
    "rtl/dbe_fft_butterfly.sv",
    "rtl/dbe_fft_delay_line.sv",
    "rtl/dbe_fft_flop_stage.sv",
    "rtl/dbe_fft_multiplier.sv",
    "rtl/dbe_fft_sram_stage.sv",
    "rtl/dbe_fft_twiddle.sv",
    "rtl/dbe_fft_twiddle_rom.sv",
    "rtl/dbe_frame_ctrl.sv",
    "rtl/dbe_host_bridge.sv",
    "rtl/dbe_host_port.sv",
    "rtl/dbe_host_regs.sv",
    "rtl/dbe_integration.sv",
    "rtl/dbe_mbist.sv",
    "rtl/dbe_mbist_ctrl.sv",
    "rtl/dbe_multiplier.sv",
    "rtl/dbe_pack.sv",
    "rtl/dbe_pfb.sv",
    "rtl/dbe_reorder.sv",
    "rtl/dbe_reset_sync.sv",
    "rtl/dbe_ring_node.sv",
    "rtl/dbe_slice.sv",
    "rtl/dbe_spectrum_ctrl.sv",
    "rtl/dbe_split.sv",
    "rtl/dbe_split_twiddle_rom.sv",
    "rtl/dbe_squarer.sv",
    "rtl/dbe_sram.sv",
    "rtl/dbe_sync.sv",
    "rtl/dbe_tap.sv",
    "rtl/dbe_top.sv",
    "rtl/dbe_window.sv",
    "rtl/dbe_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dbe_top_tb",
    "files": [
      "tb/models/dbe_mem_fault_pkg.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/dbe_top_tb_pkg.sv",
      "tb/dbe_top_tb_stream.sv",
      "tb/dbe_top_tb_ring.sv",
      "tb/dbe_top_tb_tap.sv",
      "tb/dbe_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resets",
      "+test=ring",
      "+test=review",
      "+test=crossbar",
      "+test=bist",
      "+test=flags",
      "+test=restart",
      "+test=test_mode",
      "+test=bist_stream",
      "+test=ring_stop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dbe_model.py",
  "macros": [
    "dbe_slice",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dbe_top.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_spectrum",
    "claimed": 1024
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
