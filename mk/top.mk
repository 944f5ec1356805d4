TOP_DIR   := $(BUILD)/top
TOP_FILES := $(shell cat flow/sources.f)
TOP_SIM   := $(wildcard sim/ecp5/*.v)

.PHONY: test ci lint top-lint mutants release

# the README's test command
test: ci

# the top-level testbench and the synthesis take longest, so they are started first
ci: tb-short tb-fewer flow-synth lint model-test corpus-ci flow-test ctl-test port-test engine-test engine-fanout \
    dict-test dispatch-test flow-boundaries flow-resets flow-pack-check mutants release-table-test
	@echo "ci: every check passed"

lint: top-lint port-lint engine-lint dict-lint ctl-lint dispatch-lint

top-lint: $(FLOW_CELLS)
	@mkdir -p $(TOP_DIR)
	verilator --lint-only -Wall --timescale 1ps/1ps --top-module montero_top \
	  sim/lint_top.vlt $(wildcard sim/unit/*/lint.vlt) $(TOP_SIM) $(TOP_FILES)
	yosys -q -l $(TOP_DIR)/slang.log -p "read_slang $(FLOW_CELLS) -f flow/sources.f --top montero_top"

# each planted fault counts only against a check that passes on the unchanged tree
MUTANT_CHECKS := $(sort $(shell cut -f6 tests/mutation/mutants.tsv | tail -n +2 | sed 's/^make //'))

# A port-test copy builds the port testbench twice, side by side, and one build took about 25
# minutes, so a check may take an hour before it counts as an error.
mutants: $(MUTANT_CHECKS)
	python3 tests/mutation/mutate.py run --workdir $(BUILD)/mutation --jobs 6 --timeout 3600
