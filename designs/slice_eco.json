{
  "top": "joiner_slice",
  "files": [
    "build/eco/rtl/joiner_clock_gate.sv",
    "build/eco/rtl/joiner_regfile.sv",
    "build/eco/rtl/joiner_secded64_encode.sv",
    "build/eco/rtl/joiner_secded64_decode.sv",
    "build/eco/rtl/joiner_secded13_encode.sv",
    "build/eco/rtl/joiner_secded13_decode.sv",
    "build/eco/rtl/joiner_fp32_lane.sv",
    "build/eco/rtl/joiner_window.sv",
    "build/eco/rtl/joiner_issue.sv",
    "build/eco/rtl/joiner_slot_table.sv",
    "build/eco/rtl/joiner_check.sv",
    "build/eco/rtl/joiner_writeback.sv",
    "build/eco/rtl/joiner_output_buffer.sv",
    "build/eco/rtl/joiner_credit.sv",
    "build/eco/rtl/joiner_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [],
  "bench": {
    "top": "joiner_tb",
    "files": [
      "build/eco/rtl/joiner_skid_buffer.sv",
      "build/eco/rtl/joiner_crossbar.sv",
      "build/eco/rtl/joiner_slice_select.sv",
      "build/eco/rtl/joiner_slice_port.sv",
      "build/eco/rtl/joiner_merge.sv",
      "build/eco/rtl/joiner_axil_slave.sv",
      "build/eco/rtl/joiner_registers.sv",
      "build/eco/rtl/joiner_reset_sequencer.sv",
      "build/eco/rtl/joiner.sv",
      "build/eco/tb/joiner_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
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
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice_func.sdc"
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
