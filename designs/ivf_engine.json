{
  "top": "ivf_engine",
  "files": [
    "rtl/ivf_ahb_crossing.sv",
    "rtl/ivf_ahb_slave.sv",
    "rtl/ivf_bank.sv",
    "rtl/ivf_bank_lanes.sv",
    "rtl/ivf_bank_memory.sv",
    "rtl/ivf_bank_output.sv",
    "rtl/ivf_bank_sequencer.sv",
    "rtl/ivf_clock_gate.sv",
    "rtl/ivf_command_station.sv",
    "rtl/ivf_counters.sv",
    "rtl/ivf_engine.sv",
    "rtl/ivf_port_stage.sv",
    "rtl/ivf_probe.sv",
    "rtl/ivf_probe_compress.sv",
    "rtl/ivf_probe_csa.sv",
    "rtl/ivf_probe_dot.sv",
    "rtl/ivf_probe_index.sv",
    "rtl/ivf_probe_intake.sv",
    "rtl/ivf_probe_multiply.sv",
    "rtl/ivf_probe_rank.sv",
    "rtl/ivf_probe_result.sv",
    "rtl/ivf_probe_terms.sv",
    "rtl/ivf_ram_256x128.sv",
    "rtl/ivf_ram_256x32.sv",
    "rtl/ivf_ram_256x64.sv",
    "rtl/ivf_ram_64x256.sv",
    "rtl/ivf_request_queue.sv",
    "rtl/ivf_reset_sync.sv",
    "rtl/ivf_reset_tree.sv",
    "rtl/ivf_scheduler.sv",
    "rtl/ivf_slot_tracker.sv",
    "rtl/ivf_stall_copy.sv",
    "rtl/ivf_stream_station.sv",
    "rtl/ivf_strip_stall.sv",
    "rtl/ivf_sync.sv",
    "rtl/ivf_write_bus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ivf_engine_tb",
    "files": [
      "tb/ivf_tb_pkg.sv",
      "tb/ivf_engine_tb.sv",
      "tb/ivf_tb_ahb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload +seed=1",
      "+test=latency +case=latency +seed=2",
      "+test=backpressure +case=workload +seed=3",
      "+test=onebank +case=onebank +seed=4",
      "+test=arbitration +case=small +seed=5",
      "+test=saturation +case=saturation +seed=6",
      "+test=emptyport +case=small +seed=7",
      "+test=termstall +case=onebank +seed=8",
      "+test=ahb +case=small +seed=9",
      "+test=reset_core +case=small +seed=10",
      "+test=reset_fabric +case=small +seed=11",
      "+test=reset_both +case=small +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ivf_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeram_256x64",
    "ivf_bank",
    "ivf_probe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ivf_engine/config.mk",
    "sdc": [
      "constraints/ivf_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_query_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
