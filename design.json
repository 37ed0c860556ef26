{
  "top": "tdic",
  "files": [
    "rtl/tdic_clk_gate.v",
    "rtl/tdic_gated_reg.v",
    "rtl/tdic_clk_mux.v",
    "rtl/tdic_clk_or.v",
    "rtl/tdic_sync.v",
    "rtl/tdic_rst_sync.v",
    "rtl/tdic_port_reg.v",
    "rtl/tdic_clocks.v",
    "rtl/tdic_revision.v",
    "rtl/tdic_ahb_regs.v",
    "rtl/tdic_cdc.v",
    "rtl/tdic_ctrl.v",
    "rtl/tdic_in_stage.v",
    "rtl/tdic_class_table.v",
    "rtl/tdic_lookup.v",
    "rtl/tdic_write_queue.v",
    "rtl/tdic_arbiter.v",
    "rtl/tdic_sram.v",
    "rtl/tdic_bank.v",
    "rtl/tdic_col_select.v",
    "rtl/tdic_lane.v",
    "rtl/tdic_combiner.v",
    "rtl/tdic_out_stage.v",
    "rtl/tdic_monitor.v",
    "rtl/tdic.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_fr",
      "period_ns": 11.186,
      "target_ns": 11.186
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tdic_tb",
    "files": [
      "tb/tdic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/protocol_counterexamples.txt"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=lockstep +seed=2",
      "+test=skew +seed=3",
      "+test=wrap +seed=4",
      "+test=single4 +seed=5",
      "+test=skip +seed=6",
      "+test=lost +seed=7",
      "+test=config +seed=8",
      "+test=halfrate +seed=9",
      "+test=rateswitch +seed=10",
      "+test=resets +seed=11",
      "+test=resetsweep +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tdic_ref.py",
  "macros": [
    "RM_IHPSG13_1P_2048x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tdic_func_fr.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_margin",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
