{
  "top": "fse_engine",
  "files": [
    "rtl/fse_pkg.sv",
    "rtl/fse_clock_gate.sv",
    "rtl/fse_engine_ports.sv",
    "rtl/fse_engine_pipeline.sv",
    "rtl/fse_engine_bank_control.sv",
    "rtl/fse_engine_slot.sv",
    "rtl/fse_engine_operands.sv",
    "rtl/fse_engine_write_queue.sv",
    "rtl/fse_engine_record.sv",
    "rtl/fse_lane.sv",
    "rtl/fse_lane_file.sv",
    "rtl/fse_value_bank.sv",
    "rtl/fse_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fse_engine_tb",
    "files": [
      "tb/fse_tb_pkg.sv",
      "tb/fse_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=toggle +seed=2",
      "+test=random_credit +seed=3",
      "+test=directed",
      "+test=reset +seed=5",
      "+test=end_count +seed=6",
      "+test=cases +cases=basic,errors,slot_gaps,row_reuse +bubbles=20",
      "+test=cases +cases=counts_0,counts_1,counts_2,counts_4096,counts_last_only +ready=random",
      "+test=cases +cases=refill_first_detect,reset_restart,workload_short +ready=toggle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fse_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fse_engine/config.mk",
    "sdc": [
      "constraints/fse_engine.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
