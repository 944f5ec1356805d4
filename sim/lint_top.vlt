`verilator_config
// outputs of the PLLs that the design does not use
lint_off -rule PINCONNECTEMPTY -file "*rtl/clock_gen.sv"
// eng_rst leaves reset_sync on eng_clk, so units may also take it synchronously into local reset flops
lint_off -rule SYNCASYNCNET -file "*rtl/dispatch/lane_reader.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/dict/verifier.sv"
