{
  "top": "eumelanin_pfe",
  "files": [
    "rtl/pfe_sync.sv",
    "rtl/pfe_reset_sync.sv",
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_sram_128x64.sv",
    "rtl/pfe_tile_comparator.sv",
    "rtl/pfe_tile_term.sv",
    "rtl/pfe_tile_filter.sv",
    "rtl/pfe_tile.sv",
    "rtl/pfe_key_ingress.sv",
    "rtl/pfe_cfg_decode.sv",
    "rtl/pfe_sideband.sv",
    "rtl/pfe_match_align.sv",
    "rtl/pfe_match_gather.sv",
    "rtl/pfe_prio_enc.sv",
    "rtl/pfe_action_table.sv",
    "rtl/pfe_sram_bist.sv",
    "rtl/pfe_power_seq.sv",
    "rtl/eumelanin_pfe.sv"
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
      "tb/pfe_sram_fault_pkg.sv",
      "model/pfe_model_pkg.sv",
      "tb/pfe_stimulus_pkg.sv",
      "tb/pfe_tb.sv"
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
  "model": "model/pfe_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram7_128x64",
      "model": "sim/fakeram7_128x64.sv"
    },
    {
      "name": "pfe_tile",
      "model": "rtl/pfe_tile.sv"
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
