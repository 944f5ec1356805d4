`verilator_config
// outputs of the PLLs that the design does not use
lint_off -rule PINCONNECTEMPTY -file "*rtl/clock_gen.sv"
