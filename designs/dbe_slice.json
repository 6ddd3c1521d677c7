{
  "top": "dbe_slice",
  "files": [
    "rtl/dbe_pkg.sv",
    "rtl/dbe_slice.sv",
    "rtl/dbe_fft.sv",
    "rtl/dbe_mbist.sv",
    "rtl/dbe_pack.sv",
    "rtl/dbe_pfb.sv",
    "rtl/dbe_reorder.sv",
    "rtl/dbe_split.sv",
    "rtl/dbe_clock_gate.sv",
    "rtl/dbe_fft_flop_stage.sv",
    "rtl/dbe_fft_sram_stage.sv",
    "rtl/dbe_fft_twiddle.sv",
    "rtl/dbe_split_twiddle_rom.sv",
    "rtl/dbe_sram.sv",
    "rtl/dbe_fft_butterfly.sv",
    "rtl/dbe_fft_delay_line.sv",
    "rtl/dbe_fft_multiplier.sv",
    "rtl/dbe_fft_twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dbe_slice_tb",
    "files": [
      "tb/models/dbe_mem_fault_pkg.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/dbe_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/slice"
    ],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=stream",
      "+test=fullscale",
      "+test=overflow",
      "+test=schedule",
      "+test=arith",
      "+test=rounding",
      "+test=realign_early",
      "+test=realign_late",
      "+test=reset",
      "+test=bist +fault_path=u_fft.u_stage2 +fault_macro=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dbe_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dbe_slice.sdc"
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