{
  "top": "galatea_pre",
  "files": [
    "rtl/pre_sync.sv",
    "rtl/pre_reset_sync.sv",
    "rtl/pre_clock_gate.sv",
    "rtl/pre_ring_node.sv",
    "rtl/pre_sram_256x64.sv",
    "rtl/pre_port_arbiter.sv",
    "rtl/pre_ingress_writer.sv",
    "rtl/pre_op_queue.sv",
    "rtl/pre_pointer_unit.sv",
    "rtl/pre_hazard_tracker.sv",
    "rtl/pre_lsu.sv",
    "rtl/pre_response_queue.sv",
    "rtl/pre_egress_realigner.sv",
    "rtl/pre_slice_counters.sv",
    "rtl/pre_slice.sv",
    "rtl/pre_port_select.sv",
    "rtl/pre_slot_allocator.sv",
    "rtl/pre_foot_station.sv",
    "rtl/pre_mid_station.sv",
    "rtl/pre_row_bank.sv",
    "rtl/pre_spine.sv",
    "rtl/galatea_pre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "galatea_pre_tb",
    "files": [
      "tb/pre_tb_pkg.sv",
      "tb/pre_port_agent.sv",
      "tb/pre_ring_agent.sv",
      "tb/galatea_pre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=basic +cases=tests/cases/basic.vec,tests/cases/adjust.vec",
      "+test=ops,length",
      "+test=hazards",
      "+test=order",
      "+test=ingress",
      "+test=backpressure +seed=3",
      "+test=reset_clk",
      "+test=reset_ring +seed=5",
      "+test=reset_both +seed=7",
      "+test=ring",
      "+test=random +seed=1 +cases=tests/cases/random_1.vec,tests/cases/random_2.vec",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/galatea_model.py",
  "macros": [
    "fakeram_256x64",
    "pre_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pre_slice/config.mk",
    "sdc": [
      "constraints/galatea_pre_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}