{
  "top": "dint_top",
  "files": [
    "rtl/dint_pkg.sv",
    "rtl/dint_clock_gate.sv",
    "rtl/dint_sram.sv",
    "rtl/dint_input.sv",
    "rtl/dint_gearbox.sv",
    "rtl/dint_stage.sv",
    "rtl/dint_slots.sv",
    "rtl/dint_bank.sv",
    "rtl/dint_readout.sv",
    "rtl/dint_channel.sv",
    "rtl/dint_sync.sv",
    "rtl/dint_reset_sync.sv",
    "rtl/dint_reset_pipe.sv",
    "rtl/dint_delay.sv",
    "rtl/dint_counter.sv",
    "rtl/dint_slice.sv",
    "rtl/dint_port_slice.sv",
    "rtl/dint_collector.sv",
    "rtl/dint_arbiter.sv",
    "rtl/dint_regfile.sv",
    "rtl/dint_cfg_cdc.sv",
    "rtl/dint_count_cdc.sv",
    "rtl/dint_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6975,
      "target_ns": 0.6975
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "dint_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/dint_tb_pkg.sv",
      "tb/dint_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex",
      "tests/cases/cases.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=vectors",
      "+test=ports",
      "+test=commit",
      "+test=ready",
      "+test=resets",
      "+test=errors",
      "+test=config",
      "+test=idle",
      "+test=registers",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dint_model.py",
  "macros": [
    "dint_channel",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dint_top.sdc"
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
