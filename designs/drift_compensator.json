{
  "top": "drift_compensator",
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
    "rtl/group/beamlet_group.v",
    "rtl/lib/sync_cell.v",
    "rtl/lib/reset_sync.v",
    "rtl/lib/sram_256x256.v",
    "rtl/top/stream_pipeline.v",
    "rtl/top/line_packer.v",
    "rtl/top/row_buffer.v",
    "rtl/top/mosaic_assembler.v",
    "rtl/top/register_port.v",
    "rtl/top/register_bank.v",
    "rtl/top/drift_compensator.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "top_tb",
    "files": [
      "tb/top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 35,
    "plusargs": [
      "+test=workload",
      "+test=rows",
      "+test=stall",
      "+test=stall3",
      "+test=resetline",
      "+test=framing",
      "+test=oddsubfield",
      "+test=lostend",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mosaic.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x256",
    "beamlet_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/drift_compensator/config.mk",
    "sdc": [
      "constraints/drift_compensator_flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
