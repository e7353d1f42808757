`verilator_config
lint_off -rule UNUSEDPARAM -file "*/moco_pkg.sv" -match "*COMPARE_BYTES*"
