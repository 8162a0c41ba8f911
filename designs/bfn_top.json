{
  "top": "bfn_top",
  "files": [
    "build/eco/src/rtl/lib/bist_march.v",
    "build/eco/src/rtl/lib/cell_clkgate.v",
    "build/eco/src/rtl/lib/cell_rst_sync.v",
    "build/eco/src/rtl/lib/cell_sync.v",
    "build/eco/src/rtl/lib/sram_1p_256x16.v",
    "build/eco/src/rtl/lib/sram_1p_256x32.v",
    "build/eco/src/rtl/lib/sram_1p_256x48.v",
    "build/eco/src/rtl/lib/sram_2p_256x32.v",
    "build/eco/src/rtl/pfb/bfn_pfb.v",
    "build/eco/src/rtl/pfb/pfb_afft.v",
    "build/eco/src/rtl/pfb/pfb_ana.v",
    "build/eco/src/rtl/pfb/pfb_bist.v",
    "build/eco/src/rtl/pfb/pfb_coef.v",
    "build/eco/src/rtl/pfb/pfb_fft16.v",
    "build/eco/src/rtl/pfb/pfb_io.v",
    "build/eco/src/rtl/pfb/pfb_mac.v",
    "build/eco/src/rtl/pfb/pfb_sfft.v",
    "build/eco/src/rtl/pfb/pfb_syn.v",
    "build/eco/src/rtl/top/bfn_cfg.v",
    "build/eco/src/rtl/top/bfn_colin.v",
    "build/eco/src/rtl/top/bfn_ctin.v",
    "build/eco/src/rtl/top/bfn_ctout.v",
    "build/eco/src/rtl/top/bfn_lane_fifo.v",
    "build/eco/src/rtl/top/bfn_mbist.v",
    "build/eco/src/rtl/top/bfn_ofifo.v",
    "build/eco/src/rtl/top/bfn_sched.v",
    "build/eco/src/rtl/top/bfn_sdf.v",
    "build/eco/src/rtl/top/bfn_sfft.v",
    "build/eco/src/rtl/top/bfn_tap.v",
    "build/eco/src/rtl/top/bfn_timer.v",
    "build/eco/src/rtl/top/bfn_top.v",
    "build/eco/src/rtl/top/bfn_twid.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.233,
      "target_ns": 7.233
    },
    {
      "port": "fclk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "frst_n",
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
    "top": "bfn_tb",
    "files": [
      "build/eco/src/tb/bfn_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=beams",
      "+test=impulse",
      "+test=tables",
      "+test=packets",
      "+test=lanes",
      "+test=resets",
      "+test=fifo",
      "+test=bist",
      "+test=handshake",
      "+test=tap",
      "+test=testmode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/bfn_model.py",
  "macros": [
    "bfn_pfb",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/top/bfn_top.sdc",
      "eco/tdo_en.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_beam_set",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
