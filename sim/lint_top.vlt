`verilator_config
// outputs of the PLLs that the design does not use
lint_off -rule PINCONNECTEMPTY -file "*rtl/clock_gen.sv"
// eng_rst leaves reset_sync on eng_clk, so units may also take it synchronously into local reset flops
lint_off -rule SYNCASYNCNET -file "*rtl/dispatch/lane_reader.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/dict/verifier.sv"
// the same for each engine's own engine reset, reported at its declaration and at the synchronizer
lint_off -rule SYNCASYNCNET -file "*rtl/montero_top.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/reset_sync.sv"
