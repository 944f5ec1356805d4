ENGINE_DIR     := $(BUILD)/engine
ENGINE_SOURCES := rtl/montero_pkg.sv rtl/engine/engine_pkg.sv rtl/engine/engine_fifo.sv \
                  rtl/engine/engine_hash.sv rtl/engine/engine_head_bank.sv rtl/engine/engine_window_lane.sv \
                  rtl/engine/engine_resolver.sv rtl/engine/engine_decision.sv rtl/engine/engine_framer.sv \
                  rtl/engine/match_engine.sv
# the head table's block RAM is instantiated, so simulations take the model and Yosys the cell
ENGINE_MODELS  := sim/ecp5/DP16KD.v
ENGINE_CELLS   := $(BUILD)/flow/ecp5_cells.v
ENGINE_LINT    := sim/unit/engine/lint.vlt
ENGINE_TB      := sim/unit/engine/engine_tb.cpp
ENGINE_MODEL   := $(BUILD)/model/libmbrmodel.a
ENGINE_DEPTHS  := 1 2
ENGINE_JOBS    ?= 3

.PHONY: engine-lint engine-test engine-ooc engine-rate engine-area engine-fanout
.PRECIOUS: $(ENGINE_DIR)/ooc_lazy%/match_engine.json $(ENGINE_DIR)/area_lazy%.json

# lint, both lazy depths
engine-lint: $(ENGINE_SOURCES) $(ENGINE_MODELS) $(ENGINE_CELLS) $(ENGINE_LINT)
	for depth in $(ENGINE_DEPTHS); do \
	  verilator --lint-only -Wall -GLAZY_DEPTH=$$depth $(ENGINE_LINT) $(ENGINE_MODELS) $(ENGINE_SOURCES) --top-module match_engine || exit 1; \
	  yosys -q -p "read_slang -v $(ENGINE_CELLS) $(ENGINE_SOURCES) --top match_engine -G LAZY_DEPTH=$$depth" || exit 1; \
	done

# testbench against the model
$(ENGINE_DIR)/lazy%/engine_tb: $(ENGINE_SOURCES) $(ENGINE_MODELS) $(ENGINE_LINT) $(ENGINE_TB) model/mbr_model.hpp \
                               model/tests/test_common.hpp $(ENGINE_MODEL)
	@mkdir -p $(ENGINE_DIR)
	verilator --cc --exe --build -j $(ENGINE_JOBS) -O2 --x-assign unique --x-initial unique -GLAZY_DEPTH=$* \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model -I$(CURDIR)/model/tests -DLAZY_DEPTH=$*" \
	  -LDFLAGS "$(abspath $(ENGINE_MODEL))" --Mdir $(ENGINE_DIR)/lazy$* -o engine_tb \
	  $(ENGINE_LINT) $(ENGINE_MODELS) $(ENGINE_SOURCES) --top-module match_engine $(ENGINE_TB) > $(ENGINE_DIR)/lazy$*.build.log

engine-test: $(ENGINE_DIR)/lazy1/engine_tb $(ENGINE_DIR)/lazy2/engine_tb
	$(ENGINE_DIR)/lazy1/engine_tb --check --seed 1 +verilator+rand+reset+2 +verilator+seed+1
	$(ENGINE_DIR)/lazy1/engine_tb --check --seed 2 +verilator+rand+reset+2 +verilator+seed+2
	$(ENGINE_DIR)/lazy2/engine_tb --check --seed 3 +verilator+rand+reset+2 +verilator+seed+3
	$(ENGINE_DIR)/lazy2/engine_tb --check --seed 4 +verilator+rand+reset+2 +verilator+seed+4
	$(ENGINE_DIR)/lazy1/engine_tb --check --seed 9 +verilator+rand+reset+2 +verilator+seed+9
	$(ENGINE_DIR)/lazy2/engine_tb --check --seed 14 +verilator+rand+reset+2 +verilator+seed+14
	@# the comparison must catch an engine that decides differently from the model
	@if $(ENGINE_DIR)/lazy1/engine_tb --check --seed 1 --model-lazy 2 > $(ENGINE_DIR)/negative.log; then \
	  echo "engine-test: lazy depth 1 passed against the depth 2 model"; exit 1; \
	else echo "engine-test: lazy depth 1 against the depth 2 model fails, as it must"; fi
	@# the engine must stop on a verify result that returns out of request order
	@if $(ENGINE_DIR)/lazy1/engine_tb --check --seed 1 --swap-results > $(ENGINE_DIR)/swapped.log 2>&1; then \
	  echo "engine-test: results out of request order passed"; exit 1; \
	elif grep -q "returns where the request for" $(ENGINE_DIR)/swapped.log; then \
	  echo "engine-test: results out of request order stop the engine, as they must"; \
	else echo "engine-test: the run with results out of order failed for another reason"; cat $(ENGINE_DIR)/swapped.log; exit 1; fi
	$(ENGINE_DIR)/lazy1/engine_tb --rate > $(ENGINE_DIR)/rate_lazy1.txt; status=$$?; cat $(ENGINE_DIR)/rate_lazy1.txt; exit $$status
	$(ENGINE_DIR)/lazy2/engine_tb --rate > $(ENGINE_DIR)/rate_lazy2.txt; status=$$?; cat $(ENGINE_DIR)/rate_lazy2.txt; exit $$status

# out of context at 120 MHz, four seeds per depth. The LUT budget is checked in LUT4 equivalents with
# the hierarchy kept, the measure of the whole-design table; depth 2 may take a tenth more. The placed
# logic cells are printed beside it without a budget.
ENGINE_SYNTH := -nowidelut
ENGINE_MHZ   := 120
ENGINE_SEEDS := 1 2 3 4
ENGINE_RUNS  := $(foreach depth,$(ENGINE_DEPTHS),$(foreach seed,$(ENGINE_SEEDS),$(ENGINE_DIR)/ooc_lazy$(depth)/seed$(seed)/report.json))

$(ENGINE_DIR)/ooc_lazy%/match_engine.json: $(ENGINE_SOURCES) $(ENGINE_CELLS)
	@mkdir -p $(dir $@)
	yosys -q -l $(dir $@)synth.log -p "\
	  read_slang -v $(ENGINE_CELLS) $(ENGINE_SOURCES) --top match_engine -G LAZY_DEPTH=$*; \
	  synth_ecp5 -top match_engine $(ENGINE_SYNTH) -json $@.tmp; \
	  tee -q -o $(dir $@)stat.txt stat"
	mv $@.tmp $@

# a seed that misses the clock still leaves its report, and the summary fails on it
define ENGINE_SEED_RULE
$(ENGINE_DIR)/ooc_lazy$(1)/seed$(2)/report.json: $(ENGINE_DIR)/ooc_lazy$(1)/match_engine.json
	@mkdir -p $$(dir $$@)
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq $(ENGINE_MHZ) --timing-allow-fail \
	  --json $$< --report $$@.tmp -l $$(dir $$@)pnr.log --seed $(2) -q
	mv $$@.tmp $$@
endef
$(foreach depth,$(ENGINE_DEPTHS),$(foreach seed,$(ENGINE_SEEDS),$(eval $(call ENGINE_SEED_RULE,$(depth),$(seed)))))

ENGINE_LUTS_1 := 3000
ENGINE_LUTS_2 := 3300
# depth 2 against depth 1 from the same sources: a tenth more LUT4, and eight engines within the 7 EBR
# and 108 multipliers that the rest of the image leaves
ENGINE_GROWTH      := 1.10
ENGINE_GROWTH_ARGS := $(ENGINE_DIR)/area_lazy1.json $(ENGINE_DIR)/area_lazy2.json --engines 8 --ebr-left 7 \
                      --multipliers-left 108

engine-ooc: $(ENGINE_RUNS) $(foreach depth,$(ENGINE_DEPTHS),$(ENGINE_DIR)/area_lazy$(depth).json)
	@status=0; for depth in $(ENGINE_DEPTHS); do for seed in $(ENGINE_SEEDS); do \
	  run=$(ENGINE_DIR)/ooc_lazy$$depth/seed$$seed; \
	  luts=$$(test $$depth = 1 && echo $(ENGINE_LUTS_1) || echo $(ENGINE_LUTS_2)); \
	  python3 sim/unit/engine/ooc_report.py $$run/report.json $$run/pnr.log \
	    --netlist $(ENGINE_DIR)/ooc_lazy$$depth/match_engine.json --area $(ENGINE_DIR)/area_lazy$$depth.json \
	    --label "match_engine, lazy depth $$depth, seed $$seed" --mhz $(ENGINE_MHZ) --luts $$luts --ebr 7 --multipliers 10 \
	    > $$run/summary.txt || status=1; \
	  cat $$run/summary.txt; \
	done; done; \
	python3 sim/unit/engine/ooc_report.py --table --mhz $(ENGINE_MHZ) $(ENGINE_RUNS) > $(ENGINE_DIR)/ooc_seeds.txt || status=1; \
	cat $(ENGINE_DIR)/ooc_seeds.txt; \
	echo "growth from lazy depth 1 to 2, hierarchy kept"; \
	python3 sim/unit/engine/ooc_report.py --growth $(ENGINE_GROWTH_ARGS) --limit $(ENGINE_GROWTH) || status=1; \
	if python3 sim/unit/engine/ooc_report.py --growth $(ENGINE_GROWTH_ARGS) --limit 0.9 > /dev/null 2>&1; then \
	  echo "engine-ooc: the growth check passed a limit of 0.9"; status=1; fi; \
	test $$status = 0 || { echo "engine-ooc: a seed misses $(ENGINE_MHZ) MHz, the budget or the growth limit"; exit 1; }

# Each register copy of a clear or an enable serves one group of flip-flops, and no net reaches
# more than a few such groups.
ENGINE_FANOUT            := 192
ENGINE_FANOUT_REGISTERED := 96

engine-fanout: $(foreach depth,$(ENGINE_DEPTHS),$(ENGINE_DIR)/ooc_lazy$(depth)/match_engine.json) sim/unit/engine/fanout_report.py
	@status=0; for depth in $(ENGINE_DEPTHS); do \
	  echo "lazy depth $$depth"; \
	  python3 sim/unit/engine/fanout_report.py $(ENGINE_DIR)/ooc_lazy$$depth/match_engine.json \
	    --most $(ENGINE_FANOUT) --most-registered $(ENGINE_FANOUT_REGISTERED) || status=1; \
	done; test $$status = 0

# per-block figures with the hierarchy kept, as the whole-design synthesis counts them
$(ENGINE_DIR)/area_lazy%.json: $(ENGINE_SOURCES) $(ENGINE_CELLS)
	@mkdir -p $(ENGINE_DIR)
	yosys -q -l $(ENGINE_DIR)/area_lazy$*.log -p "\
	  read_slang -v $(ENGINE_CELLS) $(ENGINE_SOURCES) --top match_engine -G LAZY_DEPTH=$* --best-effort-hierarchy; \
	  hierarchy -top match_engine; \
	  synth_ecp5 -top match_engine -noflatten $(ENGINE_SYNTH); \
	  tee -q -o $@.tmp stat -json -top match_engine"
	mv $@.tmp $@

$(ENGINE_DIR)/area_lazy%.txt: $(ENGINE_DIR)/area_lazy%.json flow/synth_stats.py
	python3 flow/synth_stats.py $< --top match_engine > $@.tmp
	mv $@.tmp $@

engine-area: $(foreach depth,$(ENGINE_DEPTHS),$(ENGINE_DIR)/area_lazy$(depth).txt)
	@for depth in $(ENGINE_DEPTHS); do echo "lazy depth $$depth"; cat $(ENGINE_DIR)/area_lazy$$depth.txt; done

# eight engines sharing the dictionary on the corpus; every group must stay within the bound
ENGINE_RATE_EVERY ?= 4
ENGINE_RATE_BOUND := 1.25

$(ENGINE_DIR)/array_lazy%/engine_rate: $(ENGINE_SOURCES) $(ENGINE_MODELS) $(DICT_SOURCES) sim/unit/engine/engine_array.sv \
                                       sim/unit/engine/engine_rate.cpp model/mbr_model.hpp $(ENGINE_MODEL) \
                                       tests/cases/index_hits.cpp tests/cases/index_hits.hpp
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j $(ENGINE_JOBS) -O2 -Wno-fatal -GLAZY_DEPTH=$* -GENGINES=8 \
	  -CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model -I$(CURDIR)/tests/cases -DLAZY_DEPTH=$* -DENGINES=8" \
	  -LDFLAGS "$(abspath $(ENGINE_MODEL))" --Mdir $(dir $@) -o engine_rate \
	  $(ENGINE_LINT) $(ENGINE_MODELS) $(ENGINE_SOURCES) rtl/dict/dict_pkg.sv $(DICT_MODULES) sim/unit/engine/engine_array.sv \
	  --top-module engine_array sim/unit/engine/engine_rate.cpp $(CURDIR)/tests/cases/index_hits.cpp > $(dir $@)build.log

engine-rate: $(ENGINE_DIR)/array_lazy1/engine_rate $(ENGINE_DIR)/array_lazy2/engine_rate $(CORPUS_DIR)/manifest.tsv $(CORPUS_IMAGE)
	@status=0; for depth in $(ENGINE_DEPTHS); do \
	  $(ENGINE_DIR)/array_lazy$$depth/engine_rate --corpus $(CORPUS_DIR) --image $(CORPUS_IMAGE) \
	    --every $(ENGINE_RATE_EVERY) --bound $(ENGINE_RATE_BOUND) > $(ENGINE_DIR)/rate8_lazy$$depth.txt || status=1; \
	  cat $(ENGINE_DIR)/rate8_lazy$$depth.txt; \
	done; \
	if $(ENGINE_DIR)/array_lazy1/engine_rate --corpus $(CORPUS_DIR) --image $(CORPUS_IMAGE) --every 50 \
	    --model-lazy 2 > $(ENGINE_DIR)/rate8_negative.txt; then \
	  echo "engine-rate: lazy depth 1 passed against the depth 2 model"; status=1; \
	elif grep -q "differs from the model" $(ENGINE_DIR)/rate8_negative.txt; then \
	  echo "engine-rate: lazy depth 1 against the depth 2 model fails, as it must"; \
	else echo "engine-rate: the negative run failed for another reason"; cat $(ENGINE_DIR)/rate8_negative.txt; status=1; fi; \
	test $$status = 0
