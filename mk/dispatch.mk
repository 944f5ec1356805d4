DISPATCH_DIR  := $(BUILD)/dispatch
DISPATCH_RTL  := rtl/montero_pkg.sv rtl/ctl/ctl_cells.sv rtl/ctl/ctl_mux.sv rtl/dispatch/dispatch_queue.sv \
                 rtl/dispatch/lane_reader.sv rtl/dispatch/output_framer.sv rtl/dispatch/job_table.sv \
                 rtl/dispatch/dispatcher.sv
DISPATCH_TB   := sim/unit/dispatch/dispatch_tb.cpp
DISPATCH_LINT := sim/unit/dispatch/lint.vlt
DISPATCH_JOBS ?= 3
DISPATCH_SEEDS ?= 1 2 3 4
DISPATCH_LUT_BUDGET := 2500

.PHONY: dispatch-lint dispatch-build dispatch-test dispatch-outputs dispatch-copies dispatch-synth dispatch-ooc \
        dispatch-mutants dispatch-engine-test dispatch-same-ports

# lint at one, two and eight engines
dispatch-lint:
	set -e; for engines in 1 2 8; do \
	  verilator --lint-only -Wall $(DISPATCH_LINT) $(DISPATCH_RTL) --top-module dispatcher -GENGINES=$$engines; \
	done
	yosys -q -p "read_slang $(DISPATCH_RTL) --top dispatcher; hierarchy -check -top dispatcher"
	@echo "dispatch-lint: clean"

# testbench, one build per engine count
DISPATCH_VFLAGS := --cc --exe --build -j $(DISPATCH_JOBS) -Wall -Wno-fatal --top-module dispatcher \
                   -CFLAGS "-std=c++17 -O2 -Wall" $(DISPATCH_LINT) sim/unit/dispatch/probe.vlt

$(DISPATCH_DIR)/engines%/dispatch_tb: $(DISPATCH_RTL) $(DISPATCH_TB) $(DISPATCH_LINT) sim/unit/dispatch/probe.vlt
	@mkdir -p $(dir $@)
	verilator $(DISPATCH_VFLAGS) -GENGINES=$* -CFLAGS -DENGINES=$* -Mdir $(dir $@) -o dispatch_tb \
	  $(DISPATCH_RTL) $(abspath $(DISPATCH_TB)) > $(dir $@)build.log 2>&1

dispatch-build: $(DISPATCH_DIR)/engines1/dispatch_tb $(DISPATCH_DIR)/engines2/dispatch_tb $(DISPATCH_DIR)/engines8/dispatch_tb

dispatch-test: dispatch-build dispatch-outputs dispatch-copies
	@mkdir -p $(DISPATCH_DIR)/logs
	set -e; for engines in 1 2 8; do for seed in $(DISPATCH_SEEDS); do \
	  log=$(DISPATCH_DIR)/logs/engines$${engines}_seed$${seed}.log; \
	  $(DISPATCH_DIR)/engines$$engines/dispatch_tb --seed $$seed > $$log || { cat $$log; exit 1; }; \
	  tail -5 $$log | head -4; \
	  grep -qx PASS $$log || { cat $$log; exit 1; }; \
	done; done
	@echo "dispatch-test: PASS"

# the same testbench on the dispatcher of DISPATCH_BASE, whose port digest must be equal on every run,
# for a change that must leave every output unchanged in every cycle. A base from before the non-stop
# reload has the installer ports bind_hold and bound_idle and stops binding for a reload, so it is
# built with PRE_RELOAD_PORTS, and both run with --compare: no reloads and no wait for the first load,
# with old_jobs_idle and stat_reload_ends left out of the digest.
DISPATCH_BASE ?= HEAD
DISPATCH_BASE_DIR := $(DISPATCH_DIR)/base

dispatch-same-ports: dispatch-build
	rm -rf $(DISPATCH_BASE_DIR)
	mkdir -p $(DISPATCH_BASE_DIR)/src
	git archive $(DISPATCH_BASE) rtl | tar -x -C $(DISPATCH_BASE_DIR)/src
	set -e; \
	if grep -q reload_draining $(DISPATCH_BASE_DIR)/src/rtl/dispatch/dispatcher.sv; then ports=; mode=; \
	else ports="-CFLAGS -DPRE_RELOAD_PORTS"; mode=--compare; echo "base from before the non-stop reload, runs with --compare"; fi; \
	for engines in 1 2 8; do \
	  verilator $(DISPATCH_VFLAGS) -GENGINES=$$engines -CFLAGS -DENGINES=$$engines $$ports \
	    -Mdir $(DISPATCH_BASE_DIR)/engines$$engines -o dispatch_tb \
	    $(addprefix $(DISPATCH_BASE_DIR)/src/,$(filter rtl/%,$(DISPATCH_RTL))) $(abspath $(DISPATCH_TB)) \
	    > $(DISPATCH_BASE_DIR)/build$$engines.log 2>&1; \
	  for seed in $(DISPATCH_SEEDS); do \
	    base=$$($(DISPATCH_BASE_DIR)/engines$$engines/dispatch_tb --seed $$seed $$mode | grep '^port digest'); \
	    now=$$($(DISPATCH_DIR)/engines$$engines/dispatch_tb --seed $$seed $$mode | grep '^port digest'); \
	    echo "engines $$engines seed $$seed: $$now"; \
	    test -n "$$now" && test "$$base" = "$$now" || { echo "differs from $(DISPATCH_BASE): $$base"; exit 1; }; \
	  done; \
	done
	@echo "dispatch-same-ports: PASS"

# synthesis at eight engines with the flow's own commands, the copies of the broadcast registers, and
# the LUT figure against the budget
DISPATCH_SYNTH_DIR := $(DISPATCH_DIR)/synth

# FLOW_CELLS is set in flow.mk, which is read after this file, so it is made from the recipe
dispatch-synth: $(DISPATCH_RTL) flow/synth.py sim/unit/dispatch/register_copies.py
	$(MAKE) --no-print-directory $(FLOW_CELLS)
	@mkdir -p $(DISPATCH_SYNTH_DIR)
	printf '%s\n' $(DISPATCH_RTL) > $(DISPATCH_SYNTH_DIR)/sources.f
	FLOW_CELLS=$(FLOW_CELLS) FLOW_SOURCES=$(DISPATCH_SYNTH_DIR)/sources.f FLOW_TOP=dispatcher \
	  FLOW_GENERICS="-G ENGINES=8" FLOW_OUT=$(DISPATCH_SYNTH_DIR) yosys -q -l $(DISPATCH_SYNTH_DIR)/synth.log -y flow/synth.py
	grep -q '^synth: done' $(DISPATCH_SYNTH_DIR)/synth.log
	python3 sim/unit/dispatch/register_copies.py $(DISPATCH_SYNTH_DIR)/synth.json.tmp --top dispatcher $(DISPATCH_COPIES)
	python3 sim/unit/dispatch/lut_figure.py $(DISPATCH_SYNTH_DIR)/stat.json --top dispatcher --budget $(DISPATCH_LUT_BUDGET)

# alone out of context at 8 engines, every seed must meet the clock with a third of margin
DISPATCH_OOC_DIR := $(DISPATCH_DIR)/ooc
DISPATCH_OOC_MHZ := 120

$(DISPATCH_OOC_DIR)/dispatcher.json: $(DISPATCH_RTL)
	@mkdir -p $(dir $@)
	yosys -q -l $(dir $@)synth.log -p "read_slang $(DISPATCH_RTL) --top dispatcher -G ENGINES=8; \
	  synth_ecp5 -top dispatcher -json $@.tmp; tee -q -o $(dir $@)stat.txt stat"
	mv $@.tmp $@

# the status is kept so that every seed runs and the check below sees a failed one
$(DISPATCH_OOC_DIR)/seed%.status: $(DISPATCH_OOC_DIR)/dispatcher.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq $(DISPATCH_OOC_MHZ) \
	  --json $< --seed $* -l $(dir $@)seed$*.log -q; echo $$? > $@.tmp
	mv $@.tmp $@

dispatch-ooc: $(foreach seed,$(DISPATCH_SEEDS),$(DISPATCH_OOC_DIR)/seed$(seed).status) sim/unit/dispatch/ooc_figure.py
	python3 sim/unit/dispatch/ooc_figure.py $(DISPATCH_OOC_DIR) --seeds $(DISPATCH_SEEDS) --mhz $(DISPATCH_OOC_MHZ)

# every output bit straight from a flop of the netlist that is placed
dispatch-outputs: $(DISPATCH_OOC_DIR)/dispatcher.json sim/unit/dispatch/flop_outputs.py
	python3 sim/unit/dispatch/flop_outputs.py $< --top dispatcher

# the broadcast registers keep one copy per port, reader and framer in the netlist that is placed
DISPATCH_COPIES := --copies credit_open 4 --copies timeout_tick 8 --copies timeout_on 8 --copies drain_cut 8 --copies header_tag 4 \
                   --copies header_number 4 --copies header_length 4 --copies header_job_last 4 \
                   --ends eng_rst DI 14 --ends eng_rst LUT 9 --ends job_idle DI 1

dispatch-copies: $(DISPATCH_OOC_DIR)/dispatcher.json sim/unit/dispatch/register_copies.py
	python3 sim/unit/dispatch/register_copies.py $< --top dispatcher $(DISPATCH_COPIES)

# planted bugs, each of which the testbench must catch
dispatch-mutants:
	python3 sim/unit/dispatch/mutants.py $(DISPATCH_DIR)/mutants --jobs $(DISPATCH_JOBS)

# the dispatcher with real match engines, every frame checked against the model; depth 1 builds in a
# folder of its own
DISPATCH_ENGINE_RTL := rtl/engine/engine_pkg.sv $(filter-out rtl/engine/engine_pkg.sv,$(sort $(wildcard rtl/engine/*.sv))) sim/ecp5/DP16KD.v
DISPATCH_MODEL_LIB  := $(BUILD)/model/libmbrmodel.a
DISPATCH_LAZY_DEPTH ?= 2
DISPATCH_BENCH_DIR  := $(DISPATCH_DIR)$(if $(filter-out 2,$(DISPATCH_LAZY_DEPTH)),/lazy$(DISPATCH_LAZY_DEPTH))

$(if $(filter 1 2,$(DISPATCH_LAZY_DEPTH)),,$(error DISPATCH_LAZY_DEPTH must be 1 or 2))

$(DISPATCH_BENCH_DIR)/bench%/engine_tb: $(DISPATCH_RTL) $(DISPATCH_ENGINE_RTL) sim/unit/dispatch/engine_bench.sv \
    sim/unit/dispatch/engine_tb.cpp $(DISPATCH_MODEL_LIB) model/mbr_model.hpp
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j $(DISPATCH_JOBS) -Wno-fatal --top-module engine_bench -GENGINES=$* \
	  -GLAZY_DEPTH=$(DISPATCH_LAZY_DEPTH) \
	  -CFLAGS "-std=c++17 -O2 -DENGINES=$* -DLAZY_DEPTH=$(DISPATCH_LAZY_DEPTH) -I$(abspath model)" \
	  -LDFLAGS "$(abspath $(DISPATCH_MODEL_LIB))" \
	  -Mdir $(dir $@) -o engine_tb $(DISPATCH_LINT) $(DISPATCH_RTL) $(DISPATCH_ENGINE_RTL) \
	  sim/unit/dispatch/engine_bench.sv $(abspath sim/unit/dispatch/engine_tb.cpp) > $(dir $@)build.log 2>&1

dispatch-engine-test: $(DISPATCH_BENCH_DIR)/bench1/engine_tb $(DISPATCH_BENCH_DIR)/bench2/engine_tb
	@mkdir -p $(DISPATCH_BENCH_DIR)/logs
	set -e; for engines in 1 2; do \
	  log=$(DISPATCH_BENCH_DIR)/logs/engine_bench$${engines}.log; \
	  $(DISPATCH_BENCH_DIR)/bench$$engines/engine_tb --seed 1 > $$log || { cat $$log; exit 1; }; \
	  tail -2 $$log | head -1; \
	done
	@echo "dispatch-engine-test: PASS"
