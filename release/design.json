{
  "top": "medora_prp",
  "files": [
    "build/release/src/rtl/prp_sync.sv",
    "build/release/src/rtl/prp_reset_sync.sv",
    "build/release/src/rtl/prp_clock_mux.sv",
    "build/release/src/rtl/prp_clock_gate.sv",
    "build/release/src/rtl/prp_regfile_128x64.sv",
    "build/release/src/rtl/prp_ram_256x32.sv",
    "build/release/src/rtl/prp_capture.sv",
    "build/release/src/rtl/prp_aligner.sv",
    "build/release/src/rtl/prp_csa_row.sv",
    "build/release/src/rtl/prp_correlator_slice.sv",
    "build/release/src/rtl/prp_correlator_column.sv",
    "build/release/src/rtl/prp_correlator.sv",
    "build/release/src/rtl/prp_accumulator.sv",
    "build/release/src/rtl/prp_detector.sv",
    "build/release/src/rtl/prp_allocator.sv",
    "build/release/src/rtl/prp_sequencer.sv",
    "build/release/src/rtl/prp_csr.sv",
    "build/release/src/rtl/prp_ring_node.sv",
    "build/release/src/rtl/medora_prp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "clk_rx",
      "period_ns": 1.2047,
      "target_ns": 1.2047
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "clk_scan",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_rx_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "medora_prp_tb",
    "files": [
      "build/release/src/tb/prp_tb_pkg.sv",
      "build/release/src/tb/prp_ring_driver.sv",
      "build/release/src/tb/prp_dsp_model.sv",
      "build/release/src/tb/prp_core_monitor.sv",
      "build/release/src/tb/prp_tap_controller.sv",
      "build/release/src/tb/medora_prp_tb.sv"
    ],
    "inc": [
      "build/release/src/tb"
    ],
    "data": [
      "build/release/src/tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle,registers,ring_reset:2",
      "+test=r1,extreme",
      "+test=r3,core_reset:3",
      "+test=r4",
      "+test=allocation",
      "+test=rx_reset:4,resets:5",
      "+test=clear_lane,clear_two_lanes",
      "+test=clear_all_lanes",
      "+test=clear_runs",
      "+test=clear_resets",
      "+test=result_reads,status_phase"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/release/src/model/prp_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/medora_prp_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
