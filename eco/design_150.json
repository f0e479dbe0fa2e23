{
  "top": "tgen",
  "files": [
    "build/eco/src/rtl/tgen_clock_gate.sv",
    "build/eco/src/rtl/tgen_reset_sync.sv",
    "build/eco/src/rtl/tgen_sram_64x64.sv",
    "build/eco/src/rtl/tgen_booth_mult.sv",
    "build/eco/src/rtl/tgen_complex_mult.sv",
    "build/eco/src/rtl/tgen_butterfly.sv",
    "build/eco/src/rtl/tgen_twiddle_rom.sv",
    "build/eco/src/rtl/tgen_window_rom.sv",
    "build/eco/src/rtl/tgen_ifft.sv",
    "build/eco/src/rtl/tgen_bin_placer.sv",
    "build/eco/src/rtl/tgen_tone_engine.sv",
    "build/eco/src/rtl/tgen_update_queue.sv",
    "build/eco/src/rtl/tgen_ola.sv",
    "build/eco/src/rtl/tgen_out_fifo.sv",
    "build/eco/src/rtl/tgen_regs.sv",
    "build/eco/src/rtl/tgen_frame_seq.sv",
    "build/eco/src/rtl/tgen.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.667,
      "target_ns": 6.667
    },
    {
      "port": "clk_cfg",
      "period_ns": 13.334,
      "target_ns": 13.334
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tgen_tb",
    "files": [
      "tb/tgen_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=boundary",
      "+test=chirp",
      "+test=placer",
      "+test=fullscale",
      "+test=counters_w1c",
      "+test=dac24",
      "+test=reset_core",
      "+test=reset_cfg_w1c",
      "+test=idle_start",
      "+test=rounding"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/tgen_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tgen_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 680
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "54x54-bit Radix-4 Multiplier based on Modified Booth Algorithm",
      "Booth Encoding versus 4:2 Compressors",
      "An Efficient Modified Booth Multiplier Architecture",
      "Performance Analysis of Modified Booth Multiplier with use of Various Adders",
      "A New Partial Product Reduction Algorithm using Modified Counter and Optimized Hybrid Network"
    ]
  }
}
