{
  "top": "pna",
  "files": [
    "rtl/pna_sync.sv",
    "rtl/pna_reset_sync.sv",
    "rtl/pna_clock_gate.sv",
    "rtl/pna_sram_256x32.sv",
    "rtl/pna_sram_256x16.sv",
    "rtl/pna_sram_256x48.sv",
    "rtl/pna_ingress.sv",
    "rtl/pna_regs.sv",
    "rtl/pna_correlator.sv",
    "rtl/pna_burst.sv",
    "rtl/pna_cordic.sv",
    "rtl/pna_unwrap.sv",
    "rtl/pna_divider.sv",
    "rtl/pna_tracker.sv",
    "rtl/pna_multiplier.sv",
    "rtl/pna_decimator.sv",
    "rtl/pna_fft.sv",
    "rtl/pna_power.sv",
    "rtl/pna_metal_rev.sv",
    "rtl/pna_readout.sv",
    "rtl/pna_async_fifo.sv",
    "rtl/pna_readout_host.sv",
    "rtl/pna.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "host_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pna_tb",
    "files": [
      "tb/pna_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=gaps",
      "+test=threshold",
      "+test=decimation",
      "+test=stop_load",
      "+test=reset_core",
      "+test=reset_host",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7",
      "+test=backpressure",
      "+test=reset_pair"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pna_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/pna_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
