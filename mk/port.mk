PORT_DIR := $(BUILD)/port
PORT_JOBS := 2

PORT_RTL := \
  rtl/montero_pkg.sv \
  rtl/port/port_pkg.sv \
  rtl/ctl/ctl_cells.sv \
  rtl/reset_sync.sv \
  rtl/port/sync_bit.sv \
  rtl/port/gray_sync.sv \
  rtl/port/hold_sync.sv \
  rtl/io/rgmii_rx.sv \
  rtl/io/rgmii_tx.sv \
  rtl/ctl/ctl_mux.sv \
  rtl/port/rx_mac.sv \
  rtl/port/lane_writer.sv \
  rtl/port/lane_feed.sv \
  rtl/port/token_stage.sv \
  rtl/port/lane_buffer.sv \
  rtl/port/tx_fifo.sv \
  rtl/port/tx_mac.sv \
  rtl/port/clock_monitor.sv \
  rtl/port/port_core.sv \
  rtl/port/gig_port.sv

PORT_CELLS := sim/ecp5/IDDRX1F.v sim/ecp5/ODDRX1F.v sim/ecp5/DELAYG.v sim/ecp5/DP16KD.v
PORT_TB := sim/unit/port/port_tb.sv sim/unit/port/port_tests.svh
# The testbench compiles without optimization: its tests are coroutines in one generated file, which
# took about 25 minutes at the default -Os against about a minute at -O0, and a run takes about
# 2.5 minutes instead of 30 s.
PORT_OPT := -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
PORT_VERILATE := verilator --binary --timing -j $(PORT_JOBS) -Wno-WIDTH -Wno-INITIALDLY -Wno-ZERODLY \
  --timescale 1ns/1ps --top-module port_tb -Isim/unit/port sim/unit/port/lint.vlt $(PORT_OPT)

.PHONY: port-test-build port-lint port-test port-synth port-units port-mutants port-xcheck

port-lint: $(FLOW_CELLS)
	verilator --lint-only -Wall --timing --timescale-override 1ps/1ps --top-module gig_port \
	  sim/unit/port/lint.vlt $(PORT_RTL) $(PORT_CELLS)
	verilator --lint-only -Wall --timing --timescale-override 1ps/1ps --top-module gig_port \
	  -DSIM_RANDOM_SYNC sim/unit/port/lint.vlt $(PORT_RTL) $(PORT_CELLS)
	yosys -q -p "read_slang -v $(FLOW_CELLS) $(PORT_RTL) --top gig_port; hierarchy -check -top gig_port"

$(PORT_DIR)/plain/Vport_tb: $(PORT_RTL) $(PORT_CELLS) $(PORT_TB) sim/unit/port/lint.vlt
	@mkdir -p $(dir $@)
	$(PORT_VERILATE) -Mdir $(dir $@) $(PORT_RTL) $(PORT_CELLS) sim/unit/port/port_tb.sv

$(PORT_DIR)/random/Vport_tb: $(PORT_RTL) $(PORT_CELLS) $(PORT_TB) sim/unit/port/lint.vlt
	@mkdir -p $(dir $@)
	$(PORT_VERILATE) -DSIM_RANDOM_SYNC -Mdir $(dir $@) $(PORT_RTL) $(PORT_CELLS) sim/unit/port/port_tb.sv

# every test must pass with plain and random-edge synchronizers, and every test must fail when tampered;
# the builds and the runs go side by side even when make runs without -j, and each log is judged whole
port-test-build:
	$(MAKE) --no-print-directory -j2 $(PORT_DIR)/plain/Vport_tb $(PORT_DIR)/random/Vport_tb

port-test: port-test-build
	$(PORT_DIR)/plain/Vport_tb +seed=1 > $(PORT_DIR)/plain.log & \
	$(PORT_DIR)/random/Vport_tb +seed=2 > $(PORT_DIR)/random.log & \
	$(PORT_DIR)/plain/Vport_tb +seed=3 +tamper > $(PORT_DIR)/tamper.log & \
	wait
	python3 sim/unit/port/check_results.py $(PORT_DIR)/plain.log
	python3 sim/unit/port/check_results.py $(PORT_DIR)/random.log
	python3 sim/unit/port/check_results.py --expect-fail $(PORT_DIR)/tamper.log

port-synth: $(FLOW_CELLS)
	@mkdir -p $(PORT_DIR)
	yosys -l $(PORT_DIR)/synth.log -p "read_slang -v $(FLOW_CELLS) $(PORT_RTL) --top gig_port; \
	  synth_ecp5 -top gig_port -json $(PORT_DIR)/gig_port.json; tee -o $(PORT_DIR)/stat.txt stat"
	python3 sim/unit/port/check_synth.py $(PORT_DIR)/stat.txt

# the port's LUT figures per module, with the options of the full-design synthesis
port-units: $(FLOW_CELLS)
	@mkdir -p $(PORT_DIR)/units
	TMPDIR=/tmp yosys -q -l $(PORT_DIR)/units/synth.log -p "read_slang -v $(FLOW_CELLS) $(PORT_RTL) --top gig_port \
	  --best-effort-hierarchy; hierarchy -top gig_port; synth_ecp5 -top gig_port -noflatten -nowidelut; \
	  tee -q -o $(PORT_DIR)/units/stat.json stat -json -top gig_port"
	python3 flow/synth_stats.py $(PORT_DIR)/units/stat.json --top gig_port > $(PORT_DIR)/units/units.txt
	cat $(PORT_DIR)/units/units.txt

# planted faults, each of which the unit testbench must catch (a few minutes each)
port-mutants:
	python3 sim/unit/port/mutants.py $(PORT_DIR)/mutants

# four-state run: no control output of the port may be unknown after the card reset
port-xcheck:
	@mkdir -p $(PORT_DIR)
	iverilog -g2012 -o $(PORT_DIR)/port_x_tb -s port_x_tb $(PORT_RTL) $(PORT_CELLS) sim/unit/port/port_x_tb.sv \
	  2> $(PORT_DIR)/iverilog.log || (cat $(PORT_DIR)/iverilog.log; false)
	vvp -n $(PORT_DIR)/port_x_tb > $(PORT_DIR)/xcheck.log
	grep -q "^RESULT four_state PASS" $(PORT_DIR)/xcheck.log || (cat $(PORT_DIR)/xcheck.log; false)

# the port without its I/O cells, which only place at pins, out of context on four seeds
PORT_OOC_SEEDS := 1 2 3 4
PORT_OOC := $(PORT_DIR)/ooc

.PHONY: port-ooc
.PRECIOUS: $(PORT_OOC)/port_core.json $(PORT_OOC)/seed%/status

$(PORT_OOC)/port_core.json: $(PORT_RTL) $(FLOW_CELLS)
	@mkdir -p $(dir $@)
	TMPDIR=/tmp yosys -q -l $(PORT_OOC)/synth.log -p "read_slang -v $(FLOW_CELLS) $(PORT_RTL) --top port_core; \
	  synth_ecp5 -top port_core -nowidelut -json $@.tmp; tee -q -o $(PORT_OOC)/stat.txt stat"
	mv $@.tmp $@

# the figures are kept when timing fails, and the check below decides
$(PORT_OOC)/seed%/status: $(PORT_OOC)/port_core.json sim/unit/port/ooc_clocks.py
	@mkdir -p $(dir $@)
	rm -f $(dir $@)report.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $< \
	  --pre-pack sim/unit/port/ooc_clocks.py --seed $* --report $(dir $@)report.json \
	  -l $(dir $@)pnr.log -q; echo $$? > $@.tmp
	mv $@.tmp $@

port-ooc: port-boundary $(foreach seed,$(PORT_OOC_SEEDS),$(PORT_OOC)/seed$(seed)/status)
	python3 sim/unit/port/ooc_check.py $(PORT_OOC) $(PORT_OOC_SEEDS) > $(PORT_OOC)/figures.txt; \
	  status=$$?; cat $(PORT_OOC)/figures.txt; exit $$status

# every output of the mapped port leaves a flop, and tok_ready passes at most one LUT
.PHONY: port-boundary
port-boundary: $(PORT_OOC)/port_core.json
	python3 sim/unit/port/check_boundary.py $< > $(PORT_OOC)/boundary.txt; \
	  status=$$?; cat $(PORT_OOC)/boundary.txt; exit $$status

# The transmit MAC's header and stamp bytes against the frame fields and reports, bounded from reset
# over two frames (about 11 minutes, so not in CI), and once more on a copy with a wrong stamp byte,
# which must fail.
PORT_HEADER       := $(PORT_DIR)/header
PORT_HEADER_FILES := rtl/montero_pkg.sv rtl/port/port_pkg.sv rtl/ctl/ctl_cells.sv rtl/ctl/ctl_mux.sv \
                     rtl/port/tx_mac.sv sim/unit/port/tx_header_check.sv

.PHONY: port-header-check port-header-check-test port-equiv-history port-equiv-history-test

port-header-check: $(PORT_HEADER_FILES) sim/unit/port/tx_header.sby
	@mkdir -p $(PORT_HEADER)
	sby -f -d $(PORT_HEADER)/run sim/unit/port/tx_header.sby > $(PORT_HEADER)/run.log; \
	  status=$$?; tail -n 4 $(PORT_HEADER)/run.log; exit $$status
	grep -q "DONE (PASS" $(PORT_HEADER)/run.log

port-header-check-test: $(PORT_HEADER_FILES) sim/unit/port/tx_header.sby
	rm -rf $(PORT_HEADER)/tamper
	@mkdir -p $(PORT_HEADER)/tamper
	cp --parents $(PORT_HEADER_FILES) $(PORT_HEADER)/tamper/
	grep -q 'stamp_bytes\[9\]  = report\[0\].credit_limit\[7:0\];' $(PORT_HEADER)/tamper/rtl/port/tx_mac.sv
	sed -i 's/stamp_bytes\[9\]  = report\[0\].credit_limit\[7:0\];/stamp_bytes[9]  = report[0].credit_limit[15:8];/' \
	  $(PORT_HEADER)/tamper/rtl/port/tx_mac.sv
	cd $(PORT_HEADER)/tamper && sby -f -d run $(CURDIR)/sim/unit/port/tx_header.sby > run.log; \
	  status=$$?; tail -n 4 run.log; test $$status != 0 && grep -q "DONE (FAIL" run.log && \
	  echo "port-header-check-test: the copy with a wrong stamp byte fails, as it must"

# The port modules changed by 5d32fed against their versions at e8330d3, both read from the
# repository history: four by equivalence induction, tx_mac at its outputs over 70 cycles from
# reset (about 16 minutes), and once more with a changed copy of lane_writer and of tx_mac.
PORT_EQUIV_OLD := e8330d3
PORT_EQUIV_NEW := 5d32fed

port-equiv-history: sim/unit/port/equiv_history.py
	python3 sim/unit/port/equiv_history.py $(PORT_EQUIV_OLD) $(PORT_EQUIV_NEW) $(PORT_DIR)/equiv_history

port-equiv-history-test: sim/unit/port/equiv_history.py
	python3 sim/unit/port/equiv_history.py $(PORT_EQUIV_OLD) $(PORT_EQUIV_NEW) $(PORT_DIR)/equiv_tamper \
	  --tamper rtl/port/lane_writer.sv "{REC_SKIP, pick_offset}" "{REC_COMMIT, pick_offset}" \
	  --tamper rtl/port/tx_mac.sv "ethernet_bytes[12 + ethernet_next[0]]" "ethernet_bytes[13 - ethernet_next[0]]" \
	  > $(PORT_DIR)/equiv_tamper.txt; status=$$?; cat $(PORT_DIR)/equiv_tamper.txt; \
	  test $$status != 0 && grep -q "^lane_writer .*NOT PROVEN" $(PORT_DIR)/equiv_tamper.txt && \
	  grep -q "^tx_mac .*DIFFERS" $(PORT_DIR)/equiv_tamper.txt && \
	  echo "port-equiv-history-test: the changed lane_writer and tx_mac fail, as they must"
