{
  "top": "hmc_top",
  "files": [
    "build/eco/source/rtl/hmc_sync.sv",
    "build/eco/source/rtl/hmc_reset_sync.sv",
    "build/eco/source/rtl/hmc_clock_gate.sv",
    "build/eco/source/rtl/hmc_clock_mux.sv",
    "build/eco/source/rtl/hmc_sram_512x32.sv",
    "build/eco/source/rtl/hmc_sram_256x32.sv",
    "build/eco/source/rtl/hmc_tx_input.sv",
    "build/eco/source/rtl/hmc_basis.sv",
    "build/eco/source/rtl/hmc_wl_fir.sv",
    "build/eco/source/rtl/hmc_tap_regs.sv",
    "build/eco/source/rtl/hmc_tx_sum.sv",
    "build/eco/source/rtl/hmc_obs_fifo.sv",
    "build/eco/source/rtl/hmc_capture.sv",
    "build/eco/source/rtl/hmc_mac_lane.sv",
    "build/eco/source/rtl/hmc_gram.sv",
    "build/eco/source/rtl/hmc_solver.sv",
    "build/eco/source/rtl/hmc_tap_update.sv",
    "build/eco/source/rtl/hmc_mem_arb.sv",
    "build/eco/source/rtl/hmc_ctrl.sv",
    "build/eco/source/rtl/hmc_ahb.sv",
    "build/eco/source/rtl/hmc_top.sv"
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
      "build/eco/source/tb/hmc_tb.sv"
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
