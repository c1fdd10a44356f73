{
  "top": "ldpc_cluster",
  "files": [
    "build/eco/src/rtl/ldpc_schedule_pkg.sv",
    "build/eco/src/rtl/handoff_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/posterior_ram.sv",
    "build/eco/src/rtl/check_ram.sv",
    "build/eco/src/rtl/record_ram.sv",
    "build/eco/src/rtl/engine_control.sv",
    "build/eco/src/rtl/circulant_shifter.sv",
    "build/eco/src/rtl/record_buffer.sv",
    "build/eco/src/rtl/check_lane.sv",
    "build/eco/src/rtl/lane_array.sv",
    "build/eco/src/rtl/message_store.sv",
    "build/eco/src/rtl/handoff_output.sv",
    "build/eco/src/rtl/unsatisfied_ring.sv",
    "build/eco/src/rtl/ldpc_engine.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_divider.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/input_ram.sv",
    "build/eco/src/rtl/burst_ram.sv",
    "build/eco/src/rtl/llr_packer.sv",
    "build/eco/src/rtl/feeder.sv",
    "build/eco/src/rtl/spine_station.sv",
    "build/eco/src/rtl/config_station.sv",
    "build/eco/src/rtl/decision_path.sv",
    "build/eco/src/rtl/decision_checker.sv",
    "build/eco/src/rtl/burst_record.sv",
    "build/eco/src/rtl/core_requests.sv",
    "build/eco/src/rtl/register_block.sv",
    "build/eco/src/rtl/axi_reset_control.sv",
    "build/eco/src/rtl/ldpc_cluster.sv"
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
      "build/eco/src/tb/llr_driver.sv",
      "build/eco/src/tb/axi_lite_master.sv",
      "build/eco/src/tb/decision_monitor.sv",
      "build/eco/src/tb/protocol_checker.sv",
      "build/eco/src/tb/ldpc_cluster_tb.sv"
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
      "+test=leftover",
      "+test=burst_end",
      "+test=freeze",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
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
