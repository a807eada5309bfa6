{
  "top": "fsc_cluster",
  "files": [
    "rtl/fsc_pkg.sv",
    "rtl/fsc_sync.sv",
    "rtl/fsc_clock_gate.sv",
    "rtl/fsc_ring_node.sv",
    "rtl/fsc_decode.sv",
    "rtl/fsc_fetch.sv",
    "rtl/fsc_ready_select.sv",
    "rtl/fsc_group_table.sv",
    "rtl/fsc_bank.sv",
    "rtl/fsc_return_queue.sv",
    "rtl/fsc_operand_collector.sv",
    "rtl/fsc_writeback.sv",
    "rtl/fsc_seq.sv",
    "rtl/fsc_reset_sync.sv",
    "rtl/fsc_quad_distributor.sv",
    "rtl/fsc_instruction_store.sv",
    "rtl/fsc_fetch_crossbar.sv",
    "rtl/fsc_texture_router.sv",
    "rtl/fsc_texture_port.sv",
    "rtl/fsc_output_router.sv",
    "rtl/fsc_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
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
    "top": "fsc_cluster_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "model/fsc_model_pkg.sv",
      "tb/fsc_bench_pkg.sv",
      "tb/fsc_bench_programs_pkg.sv",
      "tb/fsc_bench_lane.sv",
      "tb/fsc_bench_texture.sv",
      "tb/fsc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=random",
      "+test=conflicts",
      "+test=throughput",
      "+test=throughput12",
      "+test=virus",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=program_write",
      "+test=reset_edge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fsc_model_pkg.sv",
  "macros": [
    "fsc_seq",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fsc_cluster/config.mk",
    "sdc": [
      "constraints/fsc_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_issue_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}