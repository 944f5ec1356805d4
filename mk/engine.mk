ENGINE_DIR     := $(BUILD)/engine
ENGINE_SOURCES := rtl/montero_pkg.sv rtl/engine/engine_pkg.sv rtl/engine/engine_fifo.sv \
                  rtl/engine/engine_hash.sv rtl/engine/engine_head_bank.sv rtl/engine/engine_window_lane.sv \
                  rtl/engine/engine_resolver.sv rtl/engine/engine_decision.sv rtl/engine/engine_framer.sv \
                  rtl/engine/match_engine.sv
ENGINE_LINT    := sim/unit/engine/lint.vlt
ENGINE_TB      := sim/unit/engine/engine_tb.cpp
ENGINE_MODEL   := $(BUILD)/model/libmbrmodel.a
ENGINE_DEPTHS  := 1 2

.PHONY: engine-lint engine-test engine-ooc
.PRECIOUS: $(ENGINE_DIR)/ooc_lazy%/match_engine.json

# lint, both lazy depths
engine-lint: $(ENGINE_SOURCES) $(ENGINE_LINT)
	for depth in $(ENGINE_DEPTHS); do \
	  verilator --lint-only -Wall -GLAZY_DEPTH=$$depth $(ENGINE_LINT) $(ENGINE_SOURCES) --top-module match_engine || exit 1; \
	  yosys -q -p "read_slang $(ENGINE_SOURCES) --top match_engine -G LAZY_DEPTH=$$depth" || exit 1; \
	done

# testbench against the model
$(ENGINE_DIR)/lazy%/engine_tb: $(ENGINE_SOURCES) $(ENGINE_LINT) $(ENGINE_TB) model/mbr_model.hpp \
                               model/tests/test_common.hpp $(ENGINE_MODEL)
	@mkdir -p $(ENGINE_DIR)
	verilator --cc --exe --build -j 3 -O2 --x-assign unique --x-initial unique -GLAZY_DEPTH=$* \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model -I$(CURDIR)/model/tests -DLAZY_DEPTH=$*" \
	  -LDFLAGS "$(abspath $(ENGINE_MODEL))" --Mdir $(ENGINE_DIR)/lazy$* -o engine_tb \
	  $(ENGINE_LINT) $(ENGINE_SOURCES) --top-module match_engine $(ENGINE_TB) > $(ENGINE_DIR)/lazy$*.build.log

engine-test: $(ENGINE_DIR)/lazy1/engine_tb $(ENGINE_DIR)/lazy2/engine_tb
	$(ENGINE_DIR)/lazy1/engine_tb --check --seed 1 +verilator+rand+reset+2 +verilator+seed+1
	$(ENGINE_DIR)/lazy1/engine_tb --check --seed 2 +verilator+rand+reset+2 +verilator+seed+2
	$(ENGINE_DIR)/lazy2/engine_tb --check --seed 3 +verilator+rand+reset+2 +verilator+seed+3
	@# the comparison must catch an engine that decides differently from the model
	@if $(ENGINE_DIR)/lazy1/engine_tb --check --seed 1 --model-lazy 2 > $(ENGINE_DIR)/negative.log; then \
	  echo "engine-test: lazy depth 1 passed against the depth 2 model"; exit 1; \
	else echo "engine-test: lazy depth 1 against the depth 2 model fails, as it must"; fi
	$(ENGINE_DIR)/lazy1/engine_tb --rate > $(ENGINE_DIR)/rate_lazy1.txt; status=$$?; cat $(ENGINE_DIR)/rate_lazy1.txt; exit $$status
	$(ENGINE_DIR)/lazy2/engine_tb --rate > $(ENGINE_DIR)/rate_lazy2.txt; status=$$?; cat $(ENGINE_DIR)/rate_lazy2.txt; exit $$status

# out of context at 120 MHz; depth 2 may take a tenth more logic
ENGINE_SYNTH := -nowidelut -cmp2softlogic
ENGINE_MHZ   := 120

$(ENGINE_DIR)/ooc_lazy%/match_engine.json: $(ENGINE_SOURCES)
	@mkdir -p $(dir $@)
	yosys -q -l $(dir $@)synth.log -p "\
	  read_slang $(ENGINE_SOURCES) --top match_engine -G LAZY_DEPTH=$*; \
	  synth_ecp5 -top match_engine $(ENGINE_SYNTH) -json $@.tmp; \
	  tee -q -o $(dir $@)stat.txt stat"
	mv $@.tmp $@

$(ENGINE_DIR)/ooc_lazy%/report.json: $(ENGINE_DIR)/ooc_lazy%/match_engine.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq $(ENGINE_MHZ) \
	  --json $< --report $@.tmp -l $(dir $@)pnr.log --seed 1 -q
	mv $@.tmp $@

engine-ooc: $(ENGINE_DIR)/ooc_lazy1/report.json $(ENGINE_DIR)/ooc_lazy2/report.json
	python3 sim/unit/engine/ooc_report.py $(ENGINE_DIR)/ooc_lazy1/report.json $(ENGINE_DIR)/ooc_lazy1/pnr.log \
	  --netlist $(ENGINE_DIR)/ooc_lazy1/match_engine.json \
	  --label "match_engine, lazy depth 1" --mhz $(ENGINE_MHZ) --luts 3000 --ebr 7 --multipliers 10 \
	  > $(ENGINE_DIR)/ooc_lazy1/summary.txt; status=$$?; cat $(ENGINE_DIR)/ooc_lazy1/summary.txt; exit $$status
	python3 sim/unit/engine/ooc_report.py $(ENGINE_DIR)/ooc_lazy2/report.json $(ENGINE_DIR)/ooc_lazy2/pnr.log \
	  --netlist $(ENGINE_DIR)/ooc_lazy2/match_engine.json \
	  --label "match_engine, lazy depth 2" --mhz $(ENGINE_MHZ) --luts 3300 --ebr 7 --multipliers 10 \
	  > $(ENGINE_DIR)/ooc_lazy2/summary.txt; status=$$?; cat $(ENGINE_DIR)/ooc_lazy2/summary.txt; exit $$status
