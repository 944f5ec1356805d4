`verilator_config
// outputs of the PLLs that the design does not use
lint_off -rule PINCONNECTEMPTY -file "*rtl/clock_gen.sv"
// eng_rst leaves reset_sync on eng_clk, so units may also take it synchronously into local reset flops
lint_off -rule SYNCASYNCNET -file "*rtl/dispatch/lane_reader.sv"
lint_off -rule SYNCASYNCNET -file "*rtl/dict/verifier.sv"
// a decision helper argument shares its name with an engine signal; no reference crosses them
lint_off -rule VARHIDDEN -file "*rtl/engine/engine_decision.sv" -match "*distance_code*"
