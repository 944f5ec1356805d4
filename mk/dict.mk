DICT_DIR      := $(BUILD)/dict
DICT_PACKAGES := rtl/montero_pkg.sv rtl/dict/dict_pkg.sv
DICT_MODULES  := rtl/dict/dict_index.sv rtl/dict/dict_slice.sv rtl/dict/dict_arbiter.sv \
                 rtl/dict/dict_queue.sv rtl/dict/dict_crossbar.sv rtl/dict/dict_config.sv \
                 rtl/dict/verifier.sv rtl/dict/dict_top.sv
# the verifier places some LUT4 and PFUMX cells by hand, which Yosys needs declared
DICT_CELLS    := rtl/ctl/ctl_cells.sv
DICT_SOURCES  := $(DICT_PACKAGES) $(DICT_CELLS) $(DICT_MODULES)
DICT_ENGINES  := 1 2 8
DICT_SEED     ?= 1
DICT_DEVICE   := --85k --package CABGA381 --speed 8
DICT_FREQ     := 120

.PHONY: dict-lint dict-test dict-ooc dict-clean

# lint every engine count that dict_top accepts
dict-lint: $(DICT_SOURCES) sim/unit/dict/lint.vlt
	@set -e; for n in 1 2 4 6 8; do \
	  echo "verilator lint ENGINES=$$n"; \
	  verilator --lint-only -Wall -GENGINES=$$n sim/unit/dict/lint.vlt $(DICT_SOURCES) --top-module dict_top; \
	done
	@mkdir -p $(DICT_DIR)
	yosys -q -l $(DICT_DIR)/lint_yosys.log -p "read_slang $(DICT_SOURCES) --top dict_top; hierarchy -check -top dict_top"

# unit test against mbr::verify, one build per engine count, with registers
# that have no reset starting at random values
DICT_TESTS := $(foreach n,$(DICT_ENGINES),$(DICT_DIR)/test_e$(n)/Vdict_top)

$(DICT_DIR)/test_e%/Vdict_top: $(DICT_SOURCES) sim/unit/dict/dict_test.cpp mk/dict.mk $(BUILD)/model/libmbrmodel.a
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -O2 -j 2 -Wno-fatal --x-assign unique --x-initial unique -GENGINES=$* --top-module dict_top \
	  -Mdir $(dir $@) -o Vdict_top \
	  -CFLAGS "-std=c++17 -O2 -DENGINES=$* -I$(CURDIR)/model" \
	  -LDFLAGS "$(abspath $(BUILD)/model/libmbrmodel.a)" \
	  $(DICT_SOURCES) $(CURDIR)/sim/unit/dict/dict_test.cpp > $(dir $@)build.log

dict-test: $(DICT_TESTS) dict-ready dict-copies
	@set -e; for n in $(DICT_ENGINES); do \
	  $(DICT_DIR)/test_e$$n/Vdict_top $(DICT_SEED) +verilator+rand+reset+2 +verilator+seed+$(DICT_SEED) \
	    | tee $(DICT_DIR)/test_e$$n/result.txt; \
	  tail -1 $(DICT_DIR)/test_e$$n/result.txt | grep -q '^PASS' || { echo "dict-test: ENGINES=$$n failed"; exit 1; }; \
	done

# The next state of each engine's vq_ready may depend on no input of the
# other engine of its pair. The own engine's vq_valid must be found in its
# cone, which shows that the search reaches past the register.
DICT_READY_CONE = w:$(1)_ready %ci3 %cie* w:$(2) %i

.PHONY: dict-ready
dict-ready: $(DICT_SOURCES) sim/unit/dict/ready_pair.sv
	@mkdir -p $(DICT_DIR)
	yosys -q -l $(DICT_DIR)/ready_cone.log -p "\
	  read_slang $(DICT_SOURCES) sim/unit/dict/ready_pair.sv --top ready_pair; \
	  hierarchy -top ready_pair; \
	  proc; flatten; memory -nomap; opt -fast; techmap; opt -fast; splitnets; \
	  select -assert-none $(call DICT_READY_CONE,even,odd_*); \
	  select -assert-none $(call DICT_READY_CONE,odd,even_*); \
	  select -assert-min 1 $(call DICT_READY_CONE,even,even_valid); \
	  select -assert-min 1 $(call DICT_READY_CONE,odd,odd_valid)"
	@echo "dict-ready: no path from one engine's request to the other engine's vq_ready"

# A flat netlist merges equal registers of different units. Every slice,
# index copy and verifier must keep its own installation registers, so that
# no register drives the memories of two units across the device.
.PHONY: dict-copies
dict-copies: $(DICT_SOURCES) sim/unit/dict/install_copies.py
	@mkdir -p $(DICT_DIR)
	yosys -q -l $(DICT_DIR)/copies.log -p "\
	  read_slang $(DICT_SOURCES) --top dict_top -G ENGINES=8; \
	  hierarchy -top dict_top; \
	  proc; flatten; opt -full; \
	  write_json $(DICT_DIR)/copies.json"
	python3 sim/unit/dict/install_copies.py $(DICT_DIR)/copies.json --slices 4 --pairs 4 --engines 8

# out-of-context synthesis with the options of the full flow, then place and
# route at 120 MHz on every seed, eight engines side by side and one engine
DICT_OOC_SEEDS := 1 2 3 4
DICT_OOC_RUNS  := $(foreach s,$(DICT_OOC_SEEDS),e8_s$(s)) e1_s1

$(DICT_DIR)/ooc_e%/synth.json: $(DICT_SOURCES)
	@mkdir -p $(dir $@)
	yosys -q -l $(dir $@)synth.log -p "\
	  read_slang $(DICT_SOURCES) --top dict_top -G ENGINES=$* --best-effort-hierarchy; \
	  hierarchy -top dict_top; \
	  synth_ecp5 -top dict_top -noflatten -nowidelut; \
	  tee -q -o $(dir $@)stat.txt stat; \
	  flatten; \
	  opt_clean; \
	  write_json $@.tmp"
	mv $@.tmp $@

# A seed that misses the clock still writes its figures, so every seed is
# recorded, and dict-ooc fails on it afterwards. The static placer can go on
# without converging (seeds 1, 3 and 4 at 9f394da, runs/ooc-units.md), so a
# seed is stopped after DICT_OOC_TIMEOUT seconds, and a stopped seed fails.
DICT_OOC_TIMEOUT ?= 3600

define DICT_OOC_RUN
$(DICT_DIR)/ooc_e$(1)_s$(2)/figures.txt: $(DICT_DIR)/ooc_e$(1)/synth.json sim/unit/dict/ooc_figures.py
	@mkdir -p $$(dir $$@)
	rm -f $$@ $$(dir $$@)report.json $$(dir $$@)pnr_status
	timeout $(DICT_OOC_TIMEOUT) nextpnr-ecp5 $(DICT_DEVICE) --out-of-context --json $$< --freq $(DICT_FREQ) --seed $(2) \
	  --placer static --report $$(dir $$@)report.json -l $$(dir $$@)pnr.log -q; \
	  echo $$$$? > $$(dir $$@)pnr_status
	python3 sim/unit/dict/ooc_figures.py --stat $(DICT_DIR)/ooc_e$(1)/stat.txt --report $$(dir $$@)report.json \
	  --log $$(dir $$@)pnr.log --engines $(1) --seed $(2) --freq $(DICT_FREQ) > $$@.tmp
	mv $$@.tmp $$@
endef

$(foreach r,$(DICT_OOC_RUNS),$(eval $(call DICT_OOC_RUN,$(patsubst e%,%,$(word 1,$(subst _s, ,$(r)))),$(word 2,$(subst _s, ,$(r))))))

dict-ooc: $(foreach r,$(DICT_OOC_RUNS),$(DICT_DIR)/ooc_$(r)/figures.txt)
	@missed=0; for r in $(DICT_OOC_RUNS); do \
	  cat $(DICT_DIR)/ooc_$$r/figures.txt; \
	  if test "$$(cat $(DICT_DIR)/ooc_$$r/pnr_status)" != 0 || grep -q MISSED $(DICT_DIR)/ooc_$$r/figures.txt; then \
	    echo "dict-ooc: $$r does not meet $(DICT_FREQ) MHz"; missed=1; \
	  fi; \
	done; test $$missed = 0

dict-clean:
	rm -rf $(DICT_DIR)
