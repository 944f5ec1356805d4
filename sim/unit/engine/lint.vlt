`verilator_config
lint_off -rule UNUSEDPARAM -file "*montero_pkg.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/engine/*.sv"
