{
  "top": "hmc_top",
  "files": [
    "rtl/hmc_sync.sv",
    "rtl/hmc_reset_sync.sv",
    "rtl/hmc_clock_gate.sv",
    "rtl/hmc_clock_mux.sv",
    "rtl/hmc_sram_512x32.sv",
    "rtl/hmc_sram_256x32.sv",
    "rtl/hmc_tx_input.sv",
    "rtl/hmc_basis.sv",
    "rtl/hmc_wl_fir.sv",
    "rtl/hmc_tap_regs.sv",
    "rtl/hmc_tx_sum.sv",
    "rtl/hmc_obs_fifo.sv",
    "rtl/hmc_capture.sv",
    "rtl/hmc_mac_lane.sv",
    "rtl/hmc_gram.sv",
    "rtl/hmc_solver.sv",
    "rtl/hmc_tap_update.sv",
    "rtl/hmc_mem_arb.sv",
    "rtl/hmc_ctrl.sv",
    "rtl/hmc_ahb.sv",
    "rtl/hmc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_obs",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_obs_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ahb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hmc_tb",
    "files": [
      "tb/hmc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=rxslot +seed=1",
      "+test=rxslot +seed=2",
      "+test=estimate",
      "+test=converge",
      "+test=fifo",
      "+test=trigger +seed=1",
      "+test=singular",
      "+test=ahb",
      "+test=reset +seed=1",
      "+test=reset +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hmc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_cycles_per_sample",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Adaptive equalization architecture using distributed arithmetic"
    ]
  }
}
