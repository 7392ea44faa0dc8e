{
  "top": "akikiki_cmd",
  "files": [
    "rtl/cmd_sram_512x32.sv",
    "rtl/cmd_sram_256x32.sv",
    "rtl/cmd_clock_gate.sv",
    "rtl/cmd_reset_sync.sv",
    "rtl/cmd_status.sv",
    "rtl/cmd_regs.sv",
    "rtl/cmd_mult.sv",
    "rtl/cmd_split_multiplier.sv",
    "rtl/cmd_scale_multiplier.sv",
    "rtl/cmd_square_root.sv",
    "rtl/cmd_reciprocal.sv",
    "rtl/cmd_normalizer.sv",
    "rtl/cmd_tie_low.sv",
    "rtl/cmd_spare_buffer.sv",
    "rtl/cmd_ingest.sv",
    "rtl/cmd_project.sv",
    "rtl/cmd_fetch.sv",
    "rtl/cmd_update.sv",
    "rtl/cmd_variance.sv",
    "rtl/cmd_lane.sv",
    "rtl/cmd_reduce.sv",
    "rtl/cmd_cluster.sv",
    "rtl/cmd_sequencer.sv",
    "rtl/akikiki_cmd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "s_axi_aclk",
      "period_ns": 19.53125,
      "target_ns": 19.53125
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "s_axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "akikiki_cmd_tb",
    "files": [
      "tb/akikiki_cmd_tb_bus.sv",
      "tb/akikiki_cmd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=spread",
      "+test=backpressure",
      "+test=settings",
      "+test=tones",
      "+test=kinds",
      "+test=resets",
      "+test=clear",
      "+test=floor",
      "+test=gaps",
      "+test=power"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/akikiki_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
