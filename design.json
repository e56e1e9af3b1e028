{
  "top": "bearing_prach",
  "files": [
    "rtl/bp_sync.sv",
    "rtl/bp_reset_sync.sv",
    "rtl/bp_clock_gate.sv",
    "rtl/bp_sram.sv",
    "rtl/bp_ring.sv",
    "rtl/bp_control.sv",
    "rtl/bp_code_generator.sv",
    "rtl/bp_sample_buffer.sv",
    "rtl/bp_correlator.sv",
    "rtl/bp_sequencer.sv",
    "rtl/bp_hadamard_bins.sv",
    "rtl/bp_energy.sv",
    "rtl/bp_energy_store.sv",
    "rtl/bp_detector.sv",
    "rtl/bp_report_queue.sv",
    "rtl/bp_back_end.sv",
    "rtl/bearing_prach.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2338,
      "target_ns": 7.2338
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bearing_prach_tb",
    "files": [
      "tb/bearing_prach_power.sv",
      "tb/bearing_prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 6,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=beat_positions",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=segments",
      "+test=saturation",
      "+test=queue_full",
      "+test=strobe_rules",
      "+test=noise",
      "+test=set_level",
      "+test=segments +cases=tests/cases/late_strobe"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bearing_prach_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bearing_prach_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
