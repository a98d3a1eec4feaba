{
  "top": "chiloe_rxp",
  "files": [
    "rtl/rxp_pkg.sv",
    "rtl/chiloe_rxp.sv",
    "rtl/rxp_beat_sum.sv",
    "rtl/rxp_capture.sv",
    "rtl/rxp_checksum.sv",
    "rtl/rxp_clock_control.sv",
    "rtl/rxp_clock_gate.sv",
    "rtl/rxp_counters.sv",
    "rtl/rxp_descriptor.sv",
    "rtl/rxp_descriptor_fifo.sv",
    "rtl/rxp_descriptor_queue.sv",
    "rtl/rxp_hash.sv",
    "rtl/rxp_ingress.sv",
    "rtl/rxp_lookup.sv",
    "rtl/rxp_parser.sv",
    "rtl/rxp_parser_adder.sv",
    "rtl/rxp_parser_csa_tree.sv",
    "rtl/rxp_parser_delay.sv",
    "rtl/rxp_parser_inner.sv",
    "rtl/rxp_parser_ip_header.sv",
    "rtl/rxp_parser_outer.sv",
    "rtl/rxp_parser_sums.sv",
    "rtl/rxp_passthrough.sv",
    "rtl/rxp_registers.sv",
    "rtl/rxp_reset_sync.sv",
    "rtl/rxp_ring_node.sv",
    "rtl/rxp_sram.sv",
    "rtl/rxp_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "chiloe_rxp_tb",
    "files": [
      "model/rxp_model_pkg.sv",
      "tb/rxp_bench_pkg.sv",
      "tb/chiloe_rxp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=minimum",
      "+test=exceptions",
      "+test=ring",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=idle",
      "+test=contention",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxp_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
