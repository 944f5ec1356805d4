rtl/montero_pkg.sv
rtl/dict/dict_pkg.sv
rtl/engine/engine_pkg.sv
rtl/port/port_pkg.sv
rtl/clock_gen.sv
rtl/ctl/ctl_cells.sv
rtl/ctl/ctl_gather_part.sv
rtl/ctl/ctl_gather_tree.sv
rtl/ctl/ctl_hold_crossing.sv
rtl/ctl/ctl_mux.sv
rtl/ctl/ctl_stats.sv
rtl/ctl/ctl_sync.sv
rtl/ctl/ctl_top.sv
rtl/ctl/dict_installer.sv
rtl/ctl/flash_loader.sv
rtl/ctl/flash_window.sv
rtl/ctl/image_fifo.sv
rtl/ctl/mdio_master.sv
rtl/ctl/reg_bank.sv
rtl/ctl/spi_slave.sv
rtl/ctl/stat_group.sv
rtl/ctl/stat_request.sv
rtl/ctl/stat_snapshot.sv
rtl/dict/dict_arbiter.sv
rtl/dict/dict_config.sv
rtl/dict/dict_crossbar.sv
rtl/dict/dict_index.sv
rtl/dict/dict_queue.sv
rtl/dict/dict_slice.sv
rtl/dict/dict_top.sv
rtl/dict/verifier.sv
rtl/dispatch/dispatch_queue.sv
rtl/dispatch/dispatcher.sv
rtl/dispatch/job_table.sv
rtl/dispatch/lane_reader.sv
rtl/dispatch/output_framer.sv
rtl/engine/engine_decision.sv
rtl/engine/engine_fifo.sv
rtl/engine/engine_framer.sv
rtl/engine/engine_hash.sv
rtl/engine/engine_head_bank.sv
rtl/engine/engine_resolver.sv
rtl/engine/engine_window_lane.sv
rtl/engine/match_engine.sv
rtl/io/input_register.sv
rtl/io/rgmii_rx.sv
rtl/io/rgmii_tx.sv
rtl/montero_top.sv
rtl/port/clock_monitor.sv
rtl/port/gig_port.sv
rtl/port/gray_sync.sv
rtl/port/hold_sync.sv
rtl/port/lane_buffer.sv
rtl/port/lane_feed.sv
rtl/port/lane_writer.sv
rtl/port/port_core.sv
rtl/port/rx_mac.sv
rtl/port/sync_bit.sv
rtl/port/token_stage.sv
rtl/port/tx_fifo.sv
rtl/port/tx_mac.sv
rtl/reset_sync.sv
rtl/skid_stage.sv
