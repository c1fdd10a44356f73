{
  "top": "ldpc_cluster",
  "files": [
    "rtl/ldpc_schedule_pkg.sv",
    "rtl/handoff_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/posterior_ram.sv",
    "rtl/check_ram.sv",
    "rtl/record_ram.sv",
    "rtl/engine_control.sv",
    "rtl/circulant_shifter.sv",
    "rtl/record_buffer.sv",
    "rtl/check_lane.sv",
    "rtl/lane_array.sv",
    "rtl/message_store.sv",
    "rtl/handoff_output.sv",
    "rtl/unsatisfied_ring.sv",
    "rtl/ldpc_engine.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_divider.sv",
    "rtl/clock_mux.sv",
    "rtl/input_ram.sv",
    "rtl/burst_ram.sv",
    "rtl/llr_packer.sv",
    "rtl/feeder.sv",
    "rtl/spine_station.sv",
    "rtl/config_station.sv",
    "rtl/decision_path.sv",
    "rtl/decision_checker.sv",
    "rtl/burst_record.sv",
    "rtl/core_requests.sv",
    "rtl/register_block.sv",
    "rtl/axi_reset_control.sv",
    "rtl/ldpc_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldpc_cluster_tb",
    "files": [
      "tb/llr_driver.sv",
      "tb/axi_lite_master.sv",
      "tb/decision_monitor.sv",
      "tb/protocol_checker.sv",
      "tb/ldpc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps",
      "+test=restart",
      "+test=leftover+last_burst",
      "+test=burst_end",
      "+test=freeze",
      "+test=core_reset+reset_decisions",
      "+test=axi_reset+reset_counters",
      "+test=both_resets+output_hold",
      "+test=clean",
      "+test=registers",
      "+test=freeze_length"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x64",
    "ldpc_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster.mk",
    "sdc": [
      "constraints/ldpc_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_position",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
