{
  "top": "beamlet_group",
  "files": [
    "rtl/lib/clock_gate.v",
    "rtl/lib/sram_256x64.v",
    "rtl/group/line_writer.v",
    "rtl/group/line_memory.v",
    "rtl/group/correlator.v",
    "rtl/group/divider.v",
    "rtl/group/multiplier.v",
    "rtl/group/estimator.v",
    "rtl/group/estimate_queue.v",
    "rtl/group/resampler_coefficients.v",
    "rtl/group/resampler_estimate_sets.v",
    "rtl/group/resampler_kernel.v",
    "rtl/group/resampler.v",
    "rtl/group/group_registers.v",
    "rtl/group/skid_buffer.v",
    "rtl/group/beamlet_group.v"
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
    "sync": true
  },
  "bench": {
    "top": "group_tb",
    "files": [
      "tb/group_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "plusargs": [
      "+test=workload",
      "+test=estimator",
      "+test=backpressure",
      "+test=stall1",
      "+test=stall3",
      "+test=history",
      "+test=framing",
      "+test=registers",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/partition.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/beamlet_group/config.mk",
    "sdc": [
      "constraints/beamlet_group_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
