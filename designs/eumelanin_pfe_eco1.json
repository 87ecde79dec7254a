{
  "top": "eumelanin_pfe",
  "files": [
    "build/eco1/src/rtl/pfe_sync.sv",
    "build/eco1/src/rtl/pfe_reset_sync.sv",
    "build/eco1/src/rtl/pfe_clock_gate.sv",
    "build/eco1/src/rtl/pfe_sram_128x64.sv",
    "build/eco1/src/rtl/pfe_tile_comparator.sv",
    "build/eco1/src/rtl/pfe_tile_term.sv",
    "build/eco1/src/rtl/pfe_tile_filter.sv",
    "build/eco1/src/rtl/pfe_tile.sv",
    "build/eco1/src/rtl/pfe_key_ingress.sv",
    "build/eco1/src/rtl/pfe_cfg_decode.sv",
    "build/eco1/src/rtl/pfe_sideband.sv",
    "build/eco1/src/rtl/pfe_match_align.sv",
    "build/eco1/src/rtl/pfe_match_gather.sv",
    "build/eco1/src/rtl/pfe_prio_enc.sv",
    "build/eco1/src/rtl/pfe_action_table.sv",
    "build/eco1/src/rtl/pfe_sram_bist.sv",
    "build/eco1/src/rtl/pfe_power_seq.sv",
    "build/eco1/src/rtl/eumelanin_pfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "clk_pm",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pm_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfe_tb",
    "files": [
      "build/eco1/src/tb/pfe_sram_fault_pkg.sv",
      "build/eco1/src/model/pfe_model_pkg.sv",
      "build/eco1/src/tb/pfe_stimulus_pkg.sv",
      "build/eco1/src/tb/pfe_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=planes",
      "+test=comparators",
      "+test=core_reset",
      "+test=pm_reset",
      "+test=both_resets +verilator+rand+reset+2",
      "+test=power",
      "+test=bist",
      "+test=handshake_reset",
      "+test=reset_access +verilator+rand+reset+2",
      "+test=handshake_cycles +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco1/src/model/pfe_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "sim/fakeram7_128x64.sv"
    },
    {
      "name": "pfe_tile",
      "model": "build/eco1/src/rtl/pfe_tile.sv"
    }
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_results_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
