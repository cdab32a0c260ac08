{
  "top": "sahand_eq",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/seq_program.sv",
    "rtl/state_defaults.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_ctrl.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/branch_ingress.sv",
    "rtl/align_buffer.sv",
    "rtl/config_parser.sv",
    "rtl/action_queue.sv",
    "rtl/align_reader.sv",
    "rtl/regressor.sv",
    "rtl/state_bank.sv",
    "rtl/booth_rows.sv",
    "rtl/carry_save_tree.sv",
    "rtl/booth_multiplier.sv",
    "rtl/mac_lane.sv",
    "rtl/lane_bus.sv",
    "rtl/vector_slot.sv",
    "rtl/recip_unit.sv",
    "rtl/train_ctrl.sv",
    "rtl/slicer.sv",
    "rtl/scalar_unit.sv",
    "rtl/instr_queue.sv",
    "rtl/sequencer.sv",
    "rtl/out_formatter.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/eq_core.sv",
    "rtl/sahand_eq.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 6.944, "target_ns": 6.944}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "sahand_eq_tb",
    "files": ["tb/bench_pkg.sv", "tb/branch_source.sv", "tb/axis_rules.sv", "tb/output_checker.sv", "tb/sahand_eq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=virus",
                 "+test=paced +cases=tests/cases,tests/cases/train/from_reset,tests/cases/train/restart,tests/cases/train/control,tests/cases/train/saturation",
                 "+test=qam16 +cases=tests/cases,tests/cases/train/from_reset",
                 "+test=rescue +cases=tests/cases,tests/cases/train/rescue",
                 "+test=opposite_sums",
                 "+test=status +cases=tests/cases,tests/cases/train/status",
                 "+test=skew_realign",
                 "+test=late_config",
                 "+test=reset +cases=tests/cases,tests/cases/train/mid_training,tests/cases/queue/requests,tests/cases/queue/polling",
                 "+test=bist +bist_faults=bank0,bank1,bank2,bank3,bank4,bank5,bank6,bank7,branch0,branch1,branch2,branch3 +bist_rounds=6",
                 "+test=reciprocal",
                 "+test=paced +cases=tests/cases/train/packets"]
  },
  "spec": "doc/specification.rst",
  "model": "model/arith.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["sdc/flow.sdc"]},
  "goal": {"figure": "symbol_cycles_times_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
