{
  "top": "mf_partition",
  "files": [
    "rtl/mf_partition.sv",
    "rtl/mf_subbank.sv",
    "rtl/mf_best_two.sv",
    "rtl/mf_feedback_queue.sv",
    "rtl/mf_part_regs.sv",
    "rtl/mf_counter.sv",
    "rtl/mf_ring_node.sv",
    "rtl/mf_reset_sync.sv",
    "rtl/mf_sync.sv",
    "rtl/mf_clock_gate.sv",
    "rtl/mf_sram_128x64.sv"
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
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "bosten_mf_tb",
    "instance": "dut.u_part0",
    "files": [
      "rtl/bosten_mf.sv",
      "rtl/mf_stream_in.sv",
      "rtl/mf_hash.sv",
      "rtl/mf_crossbar.sv",
      "rtl/mf_crossbar_port.sv",
      "rtl/mf_feedback_route.sv",
      "rtl/mf_record.sv",
      "rtl/mf_secded_encoder.sv",
      "rtl/mf_secded_decoder.sv",
      "rtl/mf_cand_buffer.sv",
      "rtl/mf_top_regs.sv",
      "model/bosten_mf_model_pkg.sv",
      "tb/bosten_mf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=collisions",
      "+test=frames",
      "+test=feedback",
      "+test=counts",
      "+test=ecc",
      "+test=ring",
      "+test=resets",
      "+test=crossings",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bosten_mf_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mf_partition/config.mk",
    "sdc": [
      "constraints/mf_partition/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
