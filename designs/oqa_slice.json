{
  "top": "oqa_slice",
  "files": [
    "rtl/oqa_pkg.sv",
    "rtl/oqa_ram_1r1w_128x64.sv",
    "rtl/oqa_ram_1p_128x64.sv",
    "rtl/oqa_clock_gate.sv",
    "rtl/oqa_sync.sv",
    "rtl/oqa_reset_sync.sv",
    "rtl/oqa_level_reset.sv",
    "rtl/oqa_find_first.sv",
    "rtl/oqa_popcount.sv",
    "rtl/oqa_skid.sv",
    "rtl/oqa_reuse_wait.sv",
    "rtl/oqa_lane_arbiter.sv",
    "rtl/oqa_lane.sv",
    "rtl/oqa_tracker.sv",
    "rtl/oqa_close.sv",
    "rtl/oqa_error_port.sv",
    "rtl/oqa_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "oqa_tb",
    "files": [
      "rtl/oqa_merge_buffer.sv",
      "rtl/oqa_part_arbiter.sv",
      "rtl/oqa_merge_accumulator.sv",
      "rtl/oqa_begin_queue.sv",
      "rtl/oqa_command_unit.sv",
      "rtl/oqa_result_readout.sv",
      "rtl/oqa_axi_writer.sv",
      "rtl/oqa_merge.sv",
      "rtl/oqa_station.sv",
      "rtl/oqa_apb_bridge.sv",
      "rtl/oqa_regfile.sv",
      "rtl/oqa_top.sv",
      "model/oqa_ref_model.sv",
      "tb/oqa_tb_pkg.sv",
      "tb/oqa_tb_axi.sv",
      "tb/oqa_tb_apb.sv",
      "tb/oqa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=reuse",
      "+test=markers",
      "+test=axi",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/oqa_ref_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oqa_slice/config.mk",
    "sdc": [
      "constraints/oqa_slice.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_over_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}