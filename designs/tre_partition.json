{
  "top": "tre_partition",
  "files": [
    "rtl/common/tre_pkg.sv",
    "rtl/common/tre_clock_gate.sv",
    "rtl/common/tre_clock_mux.sv",
    "rtl/common/tre_sync.sv",
    "rtl/common/tre_reset_sync.sv",
    "rtl/partition/tre_adder.sv",
    "rtl/partition/tre_booth.sv",
    "rtl/partition/tre_compressor.sv",
    "rtl/partition/tre_detector.sv",
    "rtl/partition/tre_interpolator.sv",
    "rtl/partition/tre_partition.sv",
    "rtl/partition/tre_pass_control.sv",
    "rtl/partition/tre_phase_loop.sv",
    "rtl/partition/tre_phase_ram.sv",
    "rtl/partition/tre_sample_ram.sv",
    "rtl/partition/tre_track.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "cap_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cap_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "garua_tre_tb",
    "files": [
      "rtl/top/garua_tre.sv",
      "rtl/top/tre_capture.sv",
      "rtl/top/tre_clock_switch.sv",
      "rtl/top/tre_config_copy.sv",
      "rtl/top/tre_register_core.sv",
      "rtl/top/tre_result.sv",
      "rtl/top/tre_ring_node.sv",
      "rtl/top/tre_sequencer.sv",
      "rtl/top/tre_velocity.sv",
      "rtl/top/tre_velocity_ram.sv",
      "tb/garua_tre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=speed_matched",
      "+test=backpressure",
      "+test=speed_offset",
      "+test=dropouts",
      "+test=all_dropout",
      "+test=config",
      "+test=overrun",
      "+test=resets",
      "+test=ring",
      "+test=reset_points",
      "+test=joins"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tre_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tre_partition/config.mk",
    "sdc": [
      "constraints/tre_partition/full_speed.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}