rtl/reset_sync.sv
rtl/clock_gen.sv
rtl/port/sync_bit.sv
rtl/port/gray_sync.sv
rtl/io/input_register.sv
flow/io_proof.sv
