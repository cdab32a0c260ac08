tb/bench_pkg.sv
tb/branch_source.sv
tb/axis_rules.sv
tb/output_checker.sv
tb/sahand_eq_tb.sv
