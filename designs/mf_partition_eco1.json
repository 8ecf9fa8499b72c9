{
  "top": "mf_partition",
  "files": [
    "build/eco1/source/rtl/mf_partition.sv",
    "build/eco1/source/rtl/mf_subbank.sv",
    "build/eco1/source/rtl/mf_best_two.sv",
    "build/eco1/source/rtl/mf_feedback_queue.sv",
    "build/eco1/source/rtl/mf_part_regs.sv",
    "build/eco1/source/rtl/mf_counter.sv",
    "build/eco1/source/rtl/mf_ring_node.sv",
    "build/eco1/source/rtl/mf_reset_sync.sv",
    "build/eco1/source/rtl/mf_sync.sv",
    "build/eco1/source/rtl/mf_clock_gate.sv",
    "build/eco1/source/rtl/mf_sram_128x64.sv"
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
      "build/eco1/source/rtl/bosten_mf.sv",
      "build/eco1/source/rtl/mf_stream_in.sv",
      "build/eco1/source/rtl/mf_hash.sv",
      "build/eco1/source/rtl/mf_crossbar.sv",
      "build/eco1/source/rtl/mf_crossbar_port.sv",
      "build/eco1/source/rtl/mf_feedback_route.sv",
      "build/eco1/source/rtl/mf_record.sv",
      "build/eco1/source/rtl/mf_secded_encoder.sv",
      "build/eco1/source/rtl/mf_secded_decoder.sv",
      "build/eco1/source/rtl/mf_cand_buffer.sv",
      "build/eco1/source/rtl/mf_top_regs.sv",
      "build/eco1/source/model/bosten_mf_model_pkg.sv",
      "build/eco1/source/tb/bosten_mf_tb.sv"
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
  "model": "build/eco1/source/model/bosten_mf_model_pkg.sv",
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
