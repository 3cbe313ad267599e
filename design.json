{
  "top": "aalborg_fmt",
  "files": [
    "rtl/fmt_sync.sv",
    "rtl/fmt_reset_sync.sv",
    "rtl/fmt_clock_gate.sv",
    "rtl/fmt_clock_mux.sv",
    "rtl/fmt_clock_reset.sv",
    "rtl/fmt_sram_sp.sv",
    "rtl/fmt_sram_dp.sv",
    "rtl/fmt_gf_mul.sv",
    "rtl/fmt_spi.sv",
    "rtl/fmt_regs.sv",
    "rtl/fmt_mbist.sv",
    "rtl/fmt_set_ctrl.sv",
    "rtl/fmt_async_fifo.sv",
    "rtl/fmt_c2_enc.sv",
    "rtl/fmt_host_port.sv",
    "rtl/fmt_host_fill.sv",
    "rtl/fmt_host_drain.sv",
    "rtl/fmt_host_if.sv",
    "rtl/fmt_wbank.sv",
    "rtl/fmt_wlane.sv",
    "rtl/fmt_rlane.sv",
    "rtl/fmt_deskew.sv",
    "rtl/fmt_c1_dec.sv",
    "rtl/fmt_rbank.sv",
    "rtl/fmt_c2_dec.sv",
    "rtl/fmt_core.sv",
    "rtl/aalborg_fmt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "host_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rl_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aalborg_fmt_tb",
    "files": [
      "tb/fmt_tb_pkg.sv",
      "tb/aalborg_fmt_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/top/reference.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=read",
      "+test=core_reset",
      "+test=host_reset",
      "+test=lane_reset",
      "+test=spi_regs",
      "+test=mbist",
      "+test=host_turnaround",
      "+test=skew_overrun",
      "+test=rww_faults",
      "+test=wl_phase",
      "+test=read_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reader.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
