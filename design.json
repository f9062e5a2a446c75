{
  "top": "fse_top",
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
    "rtl/fse_engine.sv",
    "rtl/fse_fifo.sv",
    "rtl/fse_list_ram.sv",
    "rtl/fse_reset.sv",
    "rtl/fse_link_in.sv",
    "rtl/fse_broadcast.sv",
    "rtl/fse_fault_manager.sv",
    "rtl/fse_record_merge.sv",
    "rtl/fse_status.sv",
    "rtl/fse_top.sv"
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
    "top": "fse_top_tb",
    "files": [
      "tb/fse_tb_pkg.sv",
      "tb/fse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 19,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=backpressure +seed=2",
      "+test=fault_counts +seed=3",
      "+test=stall +seed=4",
      "+test=reset +seed=5",
      "+test=last_gate +seed=6",
      "+test=end_count +seed=7",
      "+test=lane_reuse +seed=8",
      "+test=cases +cases=basic,errors,slot_gaps,row_reuse +bubbles=20 +ready=random",
      "+test=cases +cases=counts_0,counts_1,counts_2,counts_4096,counts_last_only",
      "+test=cases +cases=refill_first_detect,reset_restart +ready=toggle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fse_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fse_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fse_top/config.mk",
    "sdc": [
      "constraints/fse_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_instructions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
