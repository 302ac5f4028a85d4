{
  "top": "joiner",
  "files": [
    "rtl/joiner_clock_gate.sv",
    "rtl/joiner_regfile.sv",
    "rtl/joiner_secded64_encode.sv",
    "rtl/joiner_secded64_decode.sv",
    "rtl/joiner_secded13_encode.sv",
    "rtl/joiner_secded13_decode.sv",
    "rtl/joiner_fp32_lane.sv",
    "rtl/joiner_window.sv",
    "rtl/joiner_issue.sv",
    "rtl/joiner_slot_table.sv",
    "rtl/joiner_check.sv",
    "rtl/joiner_writeback.sv",
    "rtl/joiner_output_buffer.sv",
    "rtl/joiner_credit.sv",
    "rtl/joiner_slice.sv",
    "rtl/joiner_skid_buffer.sv",
    "rtl/joiner_crossbar.sv",
    "rtl/joiner_slice_select.sv",
    "rtl/joiner_slice_port.sv",
    "rtl/joiner_merge.sv",
    "rtl/joiner_axil_slave.sv",
    "rtl/joiner_registers.sv",
    "rtl/joiner_reset_sequencer.sv",
    "rtl/joiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "aclk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "joiner_tb",
    "files": [
      "tb/joiner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=fold",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=timeout",
      "+test=reuse",
      "+test=ecc",
      "+test=reset",
      "+test=registers",
      "+test=ages",
      "+test=contention"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/joiner_ref.py",
  "macros": [
    "fakeregfile_128x64",
    "joiner_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/joiner/config.mk",
    "sdc": [
      "constraints/joiner_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
