{
  "top": "rke_column",
  "files": [
    "rtl/rke_pkg.sv",
    "rtl/rke_clock_gate.sv",
    "rtl/rke_sram_256x64.sv",
    "rtl/rke_sram_256x32.sv",
    "rtl/rke_column_feed.sv",
    "rtl/rke_fixed_encoder.sv",
    "rtl/rke_offset_staging.sv",
    "rtl/rke_string_encoder.sv",
    "rtl/rke_compactor.sv",
    "rtl/rke_segment_buffer.sv",
    "rtl/rke_length_fifo.sv",
    "rtl/rke_column.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.714, "target_ns": 0.714}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "rke_tb",
    "instance": "dut.u_column0",
    "files": [
      "rtl/rke_sync.sv",
      "rtl/rke_reset.sv",
      "rtl/rke_apb.sv",
      "rtl/rke_ingress.sv",
      "rtl/rke_gather_window.sv",
      "rtl/rke_gather_expand.sv",
      "rtl/rke_gather_layout.sv",
      "rtl/rke_gather_packer.sv",
      "rtl/rke_gather_choice.sv",
      "rtl/rke_gather_queue.sv",
      "rtl/rke_gather_ring.sv",
      "rtl/rke_gather_plan.sv",
      "rtl/rke_gather_string.sv",
      "rtl/rke_gather.sv",
      "rtl/rke_offsets.sv",
      "rtl/rke_key_staging.sv",
      "rtl/rke.sv",
      "tb/rke_model_pkg.sv",
      "tb/rke_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=strings",
      "+test=backpressure",
      "+test=config_change",
      "+test=rule_break",
      "+test=floats",
      "+test=resets",
      "+test=apb_reset",
      "+test=errors",
      "+test=empty_and_pause",
      "+test=short_keys"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rke_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/rke_column/setup.tcl", "sdc": ["constraints/rke_column_func.sdc"]},
  "goal": {"figure": "bench_batch_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
