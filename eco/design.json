{
  "top": "sahand_eq",
  "files": [
    "build/eco/src/rtl/eq_pkg.sv",
    "build/eco/src/rtl/seq_program.sv",
    "build/eco/src/rtl/state_defaults.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/reset_ctrl.sv",
    "build/eco/src/rtl/sram_2p_256x32.sv",
    "build/eco/src/rtl/sram_1p_256x48.sv",
    "build/eco/src/rtl/branch_ingress.sv",
    "build/eco/src/rtl/align_buffer.sv",
    "build/eco/src/rtl/config_parser.sv",
    "build/eco/src/rtl/action_queue.sv",
    "build/eco/src/rtl/align_reader.sv",
    "build/eco/src/rtl/regressor.sv",
    "build/eco/src/rtl/state_bank.sv",
    "build/eco/src/rtl/booth_rows.sv",
    "build/eco/src/rtl/carry_save_tree.sv",
    "build/eco/src/rtl/booth_multiplier.sv",
    "build/eco/src/rtl/mac_lane.sv",
    "build/eco/src/rtl/lane_bus.sv",
    "build/eco/src/rtl/vector_slot.sv",
    "build/eco/src/rtl/recip_unit.sv",
    "build/eco/src/rtl/train_ctrl.sv",
    "build/eco/src/rtl/slicer.sv",
    "build/eco/src/rtl/scalar_unit.sv",
    "build/eco/src/rtl/instr_queue.sv",
    "build/eco/src/rtl/sequencer.sv",
    "build/eco/src/rtl/out_formatter.sv",
    "build/eco/src/rtl/mbist_ctrl.sv",
    "build/eco/src/rtl/eq_core.sv",
    "build/eco/src/rtl/sahand_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sahand_eq_tb",
    "files": [
      "build/eco/src/tb/bench_pkg.sv",
      "build/eco/src/tb/branch_source.sv",
      "build/eco/src/tb/axis_rules.sv",
      "build/eco/src/tb/output_checker.sv",
      "build/eco/src/tb/sahand_eq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=paced +cases=tests/cases,tests/cases/train/from_reset,tests/cases/train/restart,tests/cases/train/control,tests/cases/train/saturation",
      "+test=qam16 +cases=tests/cases,tests/cases/train/from_reset",
      "+test=rescue +cases=tests/cases,tests/cases/train/rescue",
      "+test=opposite_sums",
      "+test=status +cases=tests/cases,tests/cases/train/status",
      "+test=skew_realign",
      "+test=late_config",
      "+test=reset +cases=tests/cases,tests/cases/train/mid_training",
      "+test=bist +bist_faults=bank0,bank1,bank2,bank3,bank4,bank5,bank6,bank7,branch0,branch1,branch2,branch3 +bist_rounds=6",
      "+test=reciprocal",
      "+test=paced +cases=tests/cases/train/packets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/arith.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/flow.sdc"
    ]
  },
  "goal": {
    "figure": "symbol_cycles_times_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
