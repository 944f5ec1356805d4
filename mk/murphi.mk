MURPHI_DIR := $(BUILD)/murphi
MURPHI_CHECK := model/murphi/check.sh
MURPHI_JOB := model/murphi/job_protocol.m
MURPHI_PIPELINE := model/murphi/dispatch_pipeline.m

# model sizes, each run stays under five minutes
MURPHI_GAP := BUF=8 QCAP=7 JOBS=2 LANE1_JOBS=1 LOSSES=1 CLOCK_LOSSES=0 ENGINE_RESETS=0 RELOADS=0
MURPHI_BETWEEN := BUF=8 QCAP=7 JOBS=3 LANE1_JOBS=1 LOSSES=1 CLOCK_LOSSES=0 ENGINE_RESETS=0 RELOADS=0
MURPHI_LOSSES := BUF=4 QCAP=5 JOBS=2 LANE1_JOBS=2 LOSSES=2 CLOCK_LOSSES=0 ENGINE_RESETS=0 RELOADS=0
MURPHI_MERGE := BUF=8 QCAP=7 JOBS=3 LANE1_JOBS=0 LOSSES=2 CLOCK_LOSSES=1 ENGINE_RESETS=0 RELOADS=0
MURPHI_SIZES := BUF=8 QCAP=7 JOBS=3 LANE1_JOBS=0 LOSSES=2 CLOCK_LOSSES=0 ENGINE_RESETS=0 RELOADS=0 DATA=2 MAXOFF=31
MURPHI_CLOCK := BUF=4 QCAP=5 JOBS=2 LANE1_JOBS=1 LOSSES=0 CLOCK_LOSSES=1 ENGINE_RESETS=0 RELOADS=0
MURPHI_LOSS_CLOCK := BUF=4 QCAP=5 JOBS=2 LANE1_JOBS=1 LOSSES=1 CLOCK_LOSSES=1 ENGINE_RESETS=0 RELOADS=0
MURPHI_RESET := BUF=4 QCAP=5 JOBS=2 LANE1_JOBS=0 LOSSES=0 CLOCK_LOSSES=1 ENGINE_RESETS=1 RELOADS=0
MURPHI_RELOAD := BUF=4 QCAP=5 JOBS=2 LANE1_JOBS=1 LOSSES=0 CLOCK_LOSSES=0 ENGINE_RESETS=0 RELOADS=1 DEADLINES=1 STALLS=1
MURPHI_RELOAD_LOSS := BUF=4 QCAP=5 JOBS=2 LANE1_JOBS=1 LOSSES=1 CLOCK_LOSSES=0 ENGINE_RESETS=0 RELOADS=1 DEADLINES=0
MURPHI_RELOAD_RESET := BUF=4 QCAP=5 JOBS=2 LANE1_JOBS=0 LOSSES=0 CLOCK_LOSSES=0 ENGINE_RESETS=1 RELOADS=1 DEADLINES=1
MURPHI_PIPELINE_RELOAD := JOBS=3 RELOAD=1

.PHONY: model
model:
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) job_protocol_gap pass $(MURPHI_GAP)
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) job_protocol_between pass $(MURPHI_BETWEEN)
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) job_protocol_losses pass $(MURPHI_LOSSES)
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) job_protocol_merge pass $(MURPHI_MERGE)
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) job_protocol_sizes pass $(MURPHI_SIZES)
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) job_protocol_clock pass $(MURPHI_CLOCK)
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) job_protocol_loss_clock pass $(MURPHI_LOSS_CLOCK)
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) job_protocol_reset pass $(MURPHI_RESET)
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) job_protocol_reload pass $(MURPHI_RELOAD)
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) job_protocol_reload_loss pass $(MURPHI_RELOAD_LOSS)
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) job_protocol_reload_reset pass $(MURPHI_RELOAD_RESET)
	$(MURPHI_CHECK) $(MURPHI_PIPELINE) $(MURPHI_DIR) dispatch_pipeline pass
	$(MURPHI_CHECK) $(MURPHI_PIPELINE) $(MURPHI_DIR) dispatch_pipeline_reload pass $(MURPHI_PIPELINE_RELOAD)

# loosened rules, each must give its counterexample
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) tb_gap_single_frame_job "deadlock" $(MURPHI_BETWEEN) OLD_GAP_RULE=1
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) tb_credit_word_rounding "legal frame rejected" $(MURPHI_CLOCK) UNROUNDED_CREDIT=1
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) tb_gap_report_before_end "not in flight" $(MURPHI_GAP) GAP_FAILS_OPEN_JOBS=1
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) tb_rxc_loss_unsent_jobs "deadlock" $(MURPHI_CLOCK) FRAMES=1 CLOCK_LOSS_EXCEPTION=1
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) tb_rxc_loss_queued_jobs "queued entries in offset order" $(MURPHI_CLOCK) RESTART_AT_CONSUMED=1
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) tb_lane_reset_end_order "not in flight" $(MURPHI_GAP) GENERATION_NO_WAIT=2
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) tb_generation_after_fifo "not in flight" $(MURPHI_GAP) GENERATION_NO_WAIT=1
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) tb_lane_end_mid_job "frame with no job open" $(MURPHI_CLOCK) HOST_SENDS_AFTER_END=1
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) lane_reset_after_open_skip "deadlock" $(MURPHI_LOSSES) RESET_ONLY_WHILE_LAGGING=1
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) tb_engine_reset_rxc_stopped "engine domain leaves reset" $(MURPHI_RESET) RESET_WAITS_FOR_CLOCK=1
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) tb_reload_ending_job "dictionary changed inside a job" $(MURPHI_RELOAD) RELOAD_IGNORES_ENDING=1
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) reload_engine_rule "drain held by a job bound with the dictionary off" $(MURPHI_RELOAD) OLD_INSTALL_RULE=1
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) reload_install_at_deadline "dictionary changed inside a job" $(MURPHI_RELOAD) DEADLINE_INSTALLS=1
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) reload_cut_without_end "deadlock" $(MURPHI_RELOAD) CUT_WITHOUT_END=1
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) reload_flag_set_at_accept "job bound during the load runs with the dictionary on" $(MURPHI_RELOAD) LIVE_DICT_FLAG=1
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) reload_reader_flag "drain held by a job bound with the dictionary off" $(MURPHI_RELOAD) DRAIN_BY_READER_FLAG=1
	$(MURPHI_CHECK) $(MURPHI_JOB) $(MURPHI_DIR) reload_no_deadline "reload drain ends" $(MURPHI_RELOAD) DEADLINES=0
	$(MURPHI_CHECK) $(MURPHI_PIPELINE) $(MURPHI_DIR) dispatch_pipeline_early_frame "frame tagged from an unwritten entry" EARLY_OUTPUT=1
	$(MURPHI_CHECK) $(MURPHI_PIPELINE) $(MURPHI_DIR) dispatch_pipeline_bind_after_bind "job_start to an engine that cannot take it" NO_BUBBLE=1
	$(MURPHI_CHECK) $(MURPHI_PIPELINE) $(MURPHI_DIR) dispatch_pipeline_idle_copy_only "job_start to an engine that cannot take it" IDLE_COPY_ONLY=1
	$(MURPHI_CHECK) $(MURPHI_PIPELINE) $(MURPHI_DIR) dispatch_pipeline_bound_idle "drain held by a job bound with the dictionary off" $(MURPHI_PIPELINE_RELOAD) OLD_IDLE=1
	$(MURPHI_CHECK) $(MURPHI_PIPELINE) $(MURPHI_DIR) dispatch_pipeline_marker_bind "install while a job bound with the dictionary on is open" $(MURPHI_PIPELINE_RELOAD) NO_GRANT_TERM=1 DRAIN_WAIT=0
