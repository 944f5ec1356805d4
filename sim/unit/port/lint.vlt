`verilator_config
lint_off -rule UNUSEDPARAM -file "*montero_pkg.sv"
lint_off -rule UNUSEDPARAM -file "*sim/ecp5/*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/port/port_core.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/port/tx_fifo.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/port/lane_buffer.sv"
