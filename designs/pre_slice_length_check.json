{
  "top": "pre_slice",
  "files": [
    "build/eco/src/rtl/pre_sync.sv",
    "build/eco/src/rtl/pre_reset_sync.sv",
    "build/eco/src/rtl/pre_clock_gate.sv",
    "build/eco/src/rtl/pre_ring_node.sv",
    "build/eco/src/rtl/pre_sram_256x64.sv",
    "build/eco/src/rtl/pre_port_arbiter.sv",
    "build/eco/src/rtl/pre_ingress_writer.sv",
    "build/eco/src/rtl/pre_op_queue.sv",
    "build/eco/src/rtl/pre_pointer_unit.sv",
    "build/eco/src/rtl/pre_hazard_tracker.sv",
    "build/eco/src/rtl/pre_lsu.sv",
    "build/eco/src/rtl/pre_response_queue.sv",
    "build/eco/src/rtl/pre_egress_realigner.sv",
    "build/eco/src/rtl/pre_slice_counters.sv",
    "build/eco/src/rtl/pre_slice.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "galatea_pre_tb",
    "files": [
      "build/eco/src/rtl/pre_port_select.sv",
      "build/eco/src/rtl/pre_slot_allocator.sv",
      "build/eco/src/rtl/pre_foot_station.sv",
      "build/eco/src/rtl/pre_mid_station.sv",
      "build/eco/src/rtl/pre_row_bank.sv",
      "build/eco/src/rtl/pre_spine.sv",
      "build/eco/src/rtl/galatea_pre.sv",
      "build/eco/src/tb/pre_tb_pkg.sv",
      "build/eco/src/tb/pre_port_agent.sv",
      "build/eco/src/tb/pre_ring_agent.sv",
      "build/eco/src/tb/galatea_pre_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=basic +cases=build/eco/src/tests/cases/basic.vec,build/eco/src/tests/cases/adjust.vec",
      "+test=ops,length",
      "+test=hazards",
      "+test=order",
      "+test=ingress",
      "+test=backpressure +seed=3",
      "+test=reset_clk",
      "+test=reset_ring +seed=5",
      "+test=reset_both +seed=7",
      "+test=ring",
      "+test=random +seed=1 +cases=build/eco/src/tests/cases/random_1.vec,build/eco/src/tests/cases/random_2.vec",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/galatea_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pre_slice/config.mk",
    "sdc": [
      "constraints/pre_slice_func.sdc"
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
