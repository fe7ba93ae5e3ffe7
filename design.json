{
  "top": "moco",
  "files": [
    "rtl/moco_clock_gate.sv",
    "rtl/moco_sync.sv",
    "rtl/moco_reset_sync.sv",
    "rtl/moco_clock_mux.sv",
    "rtl/moco_shift_clocks.sv",
    "rtl/moco_sram_512x32.sv",
    "rtl/moco_bank.sv",
    "rtl/moco_cordic.sv",
    "rtl/moco_rotator_lane.sv",
    "rtl/moco_apb_bridge.sv",
    "rtl/moco_regs.sv",
    "rtl/moco_snapshot_writer.sv",
    "rtl/moco_pair_correlator.sv",
    "rtl/moco_phase_tracker.sv",
    "rtl/moco_readout.sv",
    "rtl/moco_mbist.sv",
    "rtl/moco.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "apb_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "test_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "moco_tb",
    "files": ["tb/moco_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": ["FUNCTIONAL"],
    "plusargs": [
      "+test=workload",
      "+test=stall +seed=2",
      "+test=tags",
      "+test=apb +apb_ns=19.9",
      "+test=apb_phases",
      "+test=phase",
      "+test=fullscale",
      "+test=bist",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min +verilator+rand+reset+2 +verilator+seed+7",
      "+test=modes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/moco_model.py",
  "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/flow.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
