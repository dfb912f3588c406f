{
  "top": "updraft_bgs",
  "files": [
    "rtl/dem_pkg.sv",
    "rtl/fic_pkg.sv",
    "rtl/scn_pkg.sv",
    "rtl/xfm_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/cap_front.sv",
    "rtl/cap_guard_corr.sv",
    "rtl/cap_null_detect.sv",
    "rtl/cap_sincos.sv",
    "rtl/cap_top.sv",
    "rtl/cap_window.sv",
    "rtl/clk_gen.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/dem_cmul.sv",
    "rtl/dem_cordic.sv",
    "rtl/dem_ctrl.sv",
    "rtl/dem_diff.sv",
    "rtl/dem_frac.sv",
    "rtl/dem_sweep.sv",
    "rtl/dem_top.sv",
    "rtl/dem_walk.sv",
    "rtl/fic_acs_array.sv",
    "rtl/fic_acs_ctrl.sv",
    "rtl/fic_branch_metric.sv",
    "rtl/fic_depuncture.sv",
    "rtl/fic_fib_check.sv",
    "rtl/fic_fig_parser.sv",
    "rtl/fic_perf.sv",
    "rtl/fic_perf_counter.sv",
    "rtl/fic_ring_writer.sv",
    "rtl/fic_soft_fifo.sv",
    "rtl/fic_survivor_writer.sv",
    "rtl/fic_top.sv",
    "rtl/fic_traceback.sv",
    "rtl/reset_sync.sv",
    "rtl/rst_gen.sv",
    "rtl/scn_format.sv",
    "rtl/scn_regs.sv",
    "rtl/scn_ring.sv",
    "rtl/scn_sequencer.sv",
    "rtl/scn_table.sv",
    "rtl/scn_top.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_bits.sv",
    "rtl/updraft_bgs.sv",
    "rtl/xfm_bank_arbiter.sv",
    "rtl/xfm_butterfly.sv",
    "rtl/xfm_engine.sv",
    "rtl/xfm_multiplier.sv",
    "rtl/xfm_twiddle.sv",
    "rtl/xfm_twiddle_rom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_root",
      "period_ns": 12.20703125,
      "target_ns": 12.20703125
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "updraft_bgs_tb",
    "files": [
      "tb/updraft_bgs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 80,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=gap_abort",
      "+test=noise",
      "+test=apb",
      "+test=timeout",
      "+test=fixed_point",
      "+test=null_listen",
      "+test=abort_overrun",
      "+test=late_enable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/receiver.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/updraft_bgs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ETSI EN 300 401, Radio Broadcasting Systems; Digital Audio Broadcasting (DAB) to mobile, portable and fixed receivers"
    ]
  }
}
