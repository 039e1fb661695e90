{
  "top": "medora_prp",
  "files": [
    "rtl/prp_sync.sv",
    "rtl/prp_reset_sync.sv",
    "rtl/prp_clock_mux.sv",
    "rtl/prp_clock_gate.sv",
    "rtl/prp_regfile_128x64.sv",
    "rtl/prp_ram_256x32.sv",
    "rtl/prp_capture.sv",
    "rtl/prp_aligner.sv",
    "rtl/prp_csa_row.sv",
    "rtl/prp_correlator_slice.sv",
    "rtl/prp_correlator_column.sv",
    "rtl/prp_correlator.sv",
    "rtl/prp_accumulator.sv",
    "rtl/prp_detector.sv",
    "rtl/prp_allocator.sv",
    "rtl/prp_sequencer.sv",
    "rtl/prp_csr.sv",
    "rtl/prp_ring_node.sv",
    "rtl/medora_prp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "clk_rx", "period_ns": 1.2047, "target_ns": 1.2047},
    {"port": "clk_ring", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "clk_scan", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_rx_n", "active": "low", "sync": true},
    {"port": "rst_ring_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "medora_prp_tb",
    "files": [
      "tb/prp_tb_pkg.sv",
      "tb/prp_ring_driver.sv",
      "tb/prp_dsp_model.sv",
      "tb/prp_core_monitor.sv",
      "tb/prp_tap_controller.sv",
      "tb/medora_prp_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=r1",
      "+test=extreme",
      "+test=registers",
      "+test=r3",
      "+test=r4",
      "+test=allocation",
      "+test=ring_reset +seed=2",
      "+test=core_reset +seed=3",
      "+test=rx_reset +seed=4",
      "+test=resets +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prp_model.py",
  "macros": ["fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["sdc/medora_prp_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
