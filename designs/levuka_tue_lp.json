{
  "top": "levuka_tue",
  "files": [
    "rtl/tue_sync_2ff.v",
    "rtl/tue_reset_sync.v",
    "rtl/tue_clock_gate.v",
    "rtl_lp/tue_sram_256x128.v",
    "rtl_lp/tue_sram_256x64.v",
    "rtl_lp/tue_sram_64x21.v",
    "rtl_lp/tue_group_fifo.v",
    "rtl_lp/tue_reorder_buffer.v",
    "rtl/tue_age_queue.v",
    "rtl_lp/tue_row_merge.v",
    "rtl_lp/tue_row_issue.v",
    "rtl/tue_port_writer.v",
    "rtl_lp/tue_bank_group.v",
    "rtl_lp/tue_ingest.v",
    "rtl/tue_binning_slice.v",
    "rtl/tue_binning.v",
    "rtl/tue_governor.v",
    "rtl_lp/tue_completion.v",
    "rtl/tue_sync_clear.v",
    "rtl/tue_reg_port.v",
    "rtl_lp/tue_reg_bank.v",
    "rtl_lp/levuka_tue.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.1765,
      "target_ns": 1.1765
    },
    {
      "port": "clk_reg",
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
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "levuka_tue_tb",
    "files": [
      "tb/levuka_tue_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=merge +seed=1",
      "+test=batches +seed=1",
      "+test=budget +seed=1",
      "+test=registers +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=sweep +seed=1",
      "+test=rates +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/levuka_tue_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lp/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "drain_per_group",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
