RELEASE_SEEDS := 1 2 3 4
RELEASE_COMMA := ,
RELEASE_EMPTY :=
RELEASE_SEED_LIST := $(subst $(RELEASE_EMPTY) $(RELEASE_EMPTY),$(RELEASE_COMMA),$(strip $(RELEASE_SEEDS)))
RELEASE_RUN   := $(FLOW_DIR)/seed$(FLOW_SEED)
RELEASE_DIR   := $(BUILD)/release
RELEASE_MISSES := flow/release_misses.txt

.PHONY: release release-tools release-prep release-checks release-after release-pnr release-skew release-crossings-test release-bit \
        release-flash release-program release-shadow release-hashes release-engine-seeds release-engine-fault \
        release-table-test release-identity-test

# every full-size check, each in a make of its own so that a miss stops no other; the shared inputs
# are built first, so the checks running side by side never build one file twice
# longest first, because make starts them in this order
RELEASE_CHECKS := gate-smoke gate-check-test release-pnr tb-long dict-ooc engine-ooc port-ooc dispatch-ooc ctl-ooc engine-rate \
                  port-equiv-history port-header-check tb-coverage model corpus-runs tb-xcheck corpus-wordlist \
                  flow-io-cells flow-image-check release-engine-seeds release-engine-fault release-identity-test
# one at a time, because release-bit, release-flash, release-program and release-hashes build on each other
RELEASE_AFTER  := release-skew release-shadow release-crossings-test release-bit release-flash release-program release-hashes
RELEASE_TB_JOBS ?= 6

# every tool that a release check calls
RELEASE_TOOLS := yosys nextpnr-ecp5 ecppack ecpmulti ecpunpack verilator verilator_coverage iverilog vvp rumur gcc g++ \
                 python3 sby yosys-smtbmc yices-smt2 git sha256sum timeout
RELEASE_TOOL_PATH ?= $(PATH)

release:
	@$(MAKE) --no-print-directory release-tools
	rm -rf $(RELEASE_DIR)
	@mkdir -p $(RELEASE_DIR)
	git rev-parse HEAD > $(RELEASE_DIR)/commit.txt
	git status --porcelain --untracked-files=no > $(RELEASE_DIR)/changes.txt
	$(MAKE) --no-print-directory release-prep
	-$(MAKE) --no-print-directory -k release-checks
	-$(MAKE) --no-print-directory -k -j1 release-after
	python3 flow/release_table.py $(RELEASE_DIR) --checks "$(RELEASE_CHECKS) $(RELEASE_AFTER)" \
	  --misses $(RELEASE_MISSES) --readme README.md --out $(RELEASE_DIR)/table.md

release-tools:
	@PATH='$(RELEASE_TOOL_PATH)'; missing=; \
	  for tool in $(RELEASE_TOOLS); do command -v $$tool > /dev/null 2>&1 || missing="$$missing $$tool"; done; \
	  test -z "$$missing" || { echo "release: missing tools:$$missing"; exit 1; }
	@yosys -q -p 'help read_slang' > /dev/null 2>&1 || { echo "release: yosys has no read_slang"; exit 1; }
	@echo "release: every tool found"

release-prep: model-lib corpus-gen corpus-image $(FLOW_CELLS) $(FLOW_IMAGE) tb-build

release-checks: $(addprefix $(RELEASE_DIR)/,$(addsuffix .status,$(RELEASE_CHECKS)))
release-after: $(addprefix $(RELEASE_DIR)/,$(addsuffix .status,$(RELEASE_AFTER)))

# the status file holds the exit status of the check, which the table judges against the list of misses
$(RELEASE_DIR)/%.status:
	@mkdir -p $(@D)
	@echo "release: $* started"
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory $* TB_JOBS=$(RELEASE_TB_JOBS) > $(RELEASE_DIR)/$*.log 2>&1; status=$$?; \
	  echo $$(( $$(date +%s) - start )) > $(RELEASE_DIR)/$*.seconds; echo $$status > $@; \
	  echo "release: $* ended with status $$status"

# the committed seed and at least one other must meet every clock, and every seed is reported; then
# every routed pin path of every seed is held to its bound in doc/timing.rst, and every path between
# two clocks to its crossing in doc/clocks.rst
RELEASE_CROSSINGS_DOC ?= doc/clocks.rst

release-pnr: $(foreach seed,$(RELEASE_SEEDS),$(FLOW_DIR)/seed$(seed)/report.json)
	@status=0; \
	python3 flow/release_pnr.py $(FLOW_DIR) --seeds $(RELEASE_SEED_LIST) --committed $(FLOW_SEED) \
	  --lpf $(FLOW_LPF) --no-paths $(FLOW_NO_PATHS) || status=1; \
	for seed in $(RELEASE_SEEDS); do \
	  echo "seed $$seed pin paths"; \
	  python3 flow/pin_paths.py $(FLOW_DIR)/seed$$seed/report.json --routed $(FLOW_DIR)/seed$$seed/routed.json \
	    --doc $(FLOW_PIN_BOUNDS) --lpf $(FLOW_LPF) > $(FLOW_DIR)/seed$$seed/pins.txt 2>&1 || status=1; \
	  grep -E '^(FAIL|pin_paths)' $(FLOW_DIR)/seed$$seed/pins.txt; \
	  echo "seed $$seed crossings"; \
	  python3 flow/check_crossings.py $(FLOW_DIR)/seed$$seed/report.json --routed $(FLOW_DIR)/seed$$seed/routed.json \
	    --doc $(RELEASE_CROSSINGS_DOC) --lpf $(FLOW_LPF) --speed-db $(FLOW_SPEED_DB) \
	    > $(FLOW_DIR)/seed$$seed/crossings.txt 2>&1 || status=1; \
	  grep -E '^(FAIL|check_crossings)' $(FLOW_DIR)/seed$$seed/crossings.txt; \
	done; test $$status -eq 0

# nextpnr exits non-zero on a missed clock but still writes its files, so its status is kept
# beside the reports and a seed without a report is judged by release_pnr.py, not by make; the
# placement is written before routing, so a seed that does not route still has its picture. A seed
# whose router stalls is stopped after RELEASE_PNR_TIMEOUT (status 124), because routed seeds have
# taken 25 to 75 minutes of routing and a stalled one never ends.
RELEASE_PNR_TIMEOUT ?= 180m

$(FLOW_DIR)/seed%/report.json: $(FLOW_IMAGE) $(FLOW_LPF) $(FLOW_FLOORPLAN_INPUTS)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/report.tmp.json
	PLACE_DUMP=$(@D)/placed.json timeout $(RELEASE_PNR_TIMEOUT) nextpnr-ecp5 $(FLOW_DEVICE) --lpf $(FLOW_LPF) --json $< --placer $(FLOW_PLACER) --seed $* \
	  $(FLOW_PNR_FLAGS) $(FLOW_PRE_PLACE) --pre-route flow/place_dump.py --textcfg $(@D)/montero.config \
	  --write $(@D)/routed.json --report $(@D)/report.tmp.json --detailed-timing-report -l $(@D)/pnr.log -q; \
	  echo $$? > $(@D)/pnr.status
	if [ -f $(@D)/report.tmp.json ]; then mv $(@D)/report.tmp.json $@; fi

# routed skew of every Gray-coded bus on every seed
release-skew: $(foreach seed,$(RELEASE_SEEDS),$(FLOW_DIR)/seed$(seed)/report.json)
	@status=0; for seed in $(RELEASE_SEEDS); do \
	  echo "seed $$seed"; \
	  python3 flow/check_skew.py $(FLOW_DIR)/seed$$seed/report.json --routed $(FLOW_DIR)/seed$$seed/routed.json \
	    --doc doc/clocks.rst --lpf $(FLOW_LPF) > $(FLOW_DIR)/seed$$seed/skew.txt || status=1; \
	  tail -n 1 $(FLOW_DIR)/seed$$seed/skew.txt; \
	done; test $$status -eq 0

# the crossing check on the committed seed, which must pass, and again with the hold_sync bound cut to
# 0.5 ns, below any routed path, where it must fail on a hold_sync bus
RELEASE_TIGHT := $(RELEASE_DIR)-crossings

release-crossings-test: $(RELEASE_RUN)/report.json
	rm -rf $(RELEASE_TIGHT) && mkdir -p $(RELEASE_TIGHT)
	python3 flow/check_crossings.py $< --routed $(RELEASE_RUN)/routed.json --doc doc/clocks.rst --lpf $(FLOW_LPF) \
	  --speed-db $(FLOW_SPEED_DB) > $(RELEASE_TIGHT)/clean.txt 2>&1 || { cat $(RELEASE_TIGHT)/clean.txt; exit 1; }
	if python3 flow/check_crossings.py $< --routed $(RELEASE_RUN)/routed.json --doc doc/clocks.rst --lpf $(FLOW_LPF) \
	    --speed-db $(FLOW_SPEED_DB) --replace 'request and acknowledge=0.5 ns' > $(RELEASE_TIGHT)/tight.txt 2>&1; then \
	  echo "release-crossings-test: a 0.5 ns hold_sync bound passed"; exit 1; fi
	grep -qE '^FAIL .* against 0.500 ns \(0.5 ns\)$$' $(RELEASE_TIGHT)/tight.txt || { cat $(RELEASE_TIGHT)/tight.txt; exit 1; }
	grep -cE '^FAIL .* against 0.500 ns \(0.5 ns\)$$' $(RELEASE_TIGHT)/tight.txt | sed 's/$$/ hold_sync buses over 0.5 ns/'
	@echo "release-crossings-test: PASS, the committed seed passes, and fails with a 0.5 ns hold_sync bound"

# the engine domain's counter shadow takes the OR of its group words in one cycle
release-shadow: $(foreach seed,$(RELEASE_SEEDS),$(FLOW_DIR)/seed$(seed)/report.json)
	python3 flow/endpoint_timing.py $^ --cells 'statistics\.eng_snapshot\.src_shadow' --clock eng_clk \
	  --period 11.111 --expect 64

# Update and golden copies come from one routed design: the golden config differs in entry 0x103 of
# the page buffer's block RAM alone, so BITSTREAM tells them apart and no placement or timing changes.
release-bit: $(RELEASE_RUN)/montero.unpacked $(RELEASE_RUN)/montero-golden.unpacked
	python3 flow/release_identity.py check $^

# only a committed seed that met every clock is packed
$(RELEASE_RUN)/montero.bit: $(RELEASE_RUN)/report.json
	test "$$(cat $(RELEASE_RUN)/pnr.status)" = 0 || { echo "seed $(FLOW_SEED) did not meet its clocks, not packed"; exit 1; }
	ecppack --compress --input $(RELEASE_RUN)/montero.config --bit $@

$(RELEASE_RUN)/montero-golden.config: $(RELEASE_RUN)/montero.bit flow/release_identity.py
	python3 flow/release_identity.py patch $(RELEASE_RUN)/montero.config $@.tmp
	mv $@.tmp $@

$(RELEASE_RUN)/montero-golden.bit: $(RELEASE_RUN)/montero-golden.config
	ecppack --compress --input $< --bit $@

$(RELEASE_RUN)/%.unpacked: $(RELEASE_RUN)/%.bit
	ecpunpack $< $@.tmp > $@.log 2>&1 || { tail -n 3 $@.log; exit 1; }
	mv $@.tmp $@

RELEASE_GOLDEN  ?= $(RELEASE_RUN)/montero-golden.bit
RELEASE_FLASH   := $(FLOW_DIR)/flash.bin

release-flash: $(RELEASE_FLASH)
	python3 flow/check_flash.py $< --unpack $(FLOW_DIR)/flash-slots

# ecpmulti places the golden bitstream second in its chain and will not run without a further input
# and address, so a spare golden copy sits at 0xC40000, after the golden dictionary image
$(RELEASE_FLASH): $(RELEASE_RUN)/montero.bit $(RELEASE_GOLDEN)
	ecpmulti --flashsize 128 --input $(RELEASE_RUN)/montero.bit --golden $(RELEASE_GOLDEN) --goldenaddr 0x800000 \
	  --input $(RELEASE_GOLDEN) --address 0xC40000 --output $@.tmp > $@.log
	mv $@.tmp $@

# the programming file: the flash image with a dictionary image in each slot, the test image by default
RELEASE_DICT_UPDATE ?= $(CORPUS_IMAGE)
RELEASE_DICT_GOLDEN ?= $(CORPUS_IMAGE)
RELEASE_PROGRAM     := $(FLOW_DIR)/program.bin

release-program: $(RELEASE_PROGRAM)
	python3 flow/check_flash.py $< --dictionaries

$(RELEASE_PROGRAM): $(RELEASE_FLASH) $(RELEASE_DICT_UPDATE) $(RELEASE_DICT_GOLDEN) $(BUILD)/model/bin/mbr-flash
	$(BUILD)/model/bin/mbr-flash --base $(RELEASE_FLASH) --update $(RELEASE_DICT_UPDATE) --golden $(RELEASE_DICT_GOLDEN) \
	  -o $@.tmp
	mv $@.tmp $@

release-hashes: $(RELEASE_RUN)/montero.bit $(RELEASE_RUN)/montero-golden.bit $(RELEASE_FLASH)
	@mkdir -p $(RELEASE_DIR)
	sha256sum $^ | sed 's| $(BUILD)/| |' | tee $(RELEASE_DIR)/hashes.txt

# The engine bench on more seeds than CI runs. The seeds are a plain range, so they do not depend on
# the timing of any one engine.
RELEASE_ENGINE_SEEDS_1 := $(shell seq 1 10)
RELEASE_ENGINE_SEEDS_2 := $(shell seq 1 40)

release-engine-seeds: $(ENGINE_DIR)/lazy1/engine_tb $(ENGINE_DIR)/lazy2/engine_tb
	sh flow/release_seeds.sh $(ENGINE_DIR) $(ENGINE_DIR)/seeds "$(RELEASE_ENGINE_SEEDS_1)" "$(RELEASE_ENGINE_SEEDS_2)"

# The same seeds must catch the fault of design review finding 45, planted as the decision stage was
# before its fix: an extension starts while only the full token queue holds back a known decision,
# and a decision may fall in the cycle in which a length is written.
RELEASE_FAULT_DIR     := $(BUILD)/release-fault
RELEASE_FAULT_SOURCE  := $(RELEASE_FAULT_DIR)/rtl/engine_decision.sv
RELEASE_FAULT_SOURCES := $(subst rtl/engine/engine_decision.sv,$(RELEASE_FAULT_SOURCE),$(ENGINE_SOURCES))

$(RELEASE_FAULT_SOURCE): rtl/engine/engine_decision.sv
	@mkdir -p $(@D)
	sed -e 's/^\(  assign ready  = filled && !ext_busy\) && !completed\( && !slots\[0\]\.record\.beyond;\)$$/\1\2/' \
	    -e 's/^\(  assign launch        = ready && \)!want && found;$$/\1!decide \&\& found \&\& !completed;/' $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" = 2 || { echo "release-engine-fault: the fault did not apply"; exit 1; }
	mv $@.tmp $@

release-engine-fault: $(RELEASE_FAULT_SOURCE) $(ENGINE_MODEL)
	$(MAKE) --no-print-directory $(RELEASE_FAULT_DIR)/lazy1/engine_tb $(RELEASE_FAULT_DIR)/lazy2/engine_tb \
	  ENGINE_DIR=$(RELEASE_FAULT_DIR) ENGINE_SOURCES="$(RELEASE_FAULT_SOURCES)"
	sh flow/release_seeds.sh --fault $(RELEASE_FAULT_DIR) $(RELEASE_FAULT_DIR)/seeds "$(RELEASE_ENGINE_SEEDS_1)" \
	  "$(RELEASE_ENGINE_SEEDS_2)"

# release-bit, release-flash and release-program on a small routed design with the page buffer's identity block and a
# near miss beside it, then each check on a broken input
RELEASE_PROOF      := $(BUILD)/identity
RELEASE_PROOF_RUN  := $(RELEASE_PROOF)/seed1
RELEASE_PROOF_ARGS := FLOW_DIR=$(RELEASE_PROOF) FLOW_TOP=identity_proof FLOW_SOURCES=flow/identity_proof.f \
                      FLOW_LPF=flow/identity_proof.lpf FLOW_PLACER=static FLOW_FLOORPLAN= FLOW_SEED=1

release-identity-test:
	rm -rf $(RELEASE_PROOF)
	$(MAKE) --no-print-directory release-bit release-flash release-program $(RELEASE_PROOF_ARGS)
	RELEASE_PROOF=$(RELEASE_PROOF) sh flow/release_identity_test.sh

# the table must fail on an unlisted miss, on a listed miss that passes and on a check that did not run
release-table-test:
	rm -rf $(RELEASE_DIR)-test && mkdir -p $(RELEASE_DIR)-test
	echo 0 > $(RELEASE_DIR)-test/one.status; echo 1 > $(RELEASE_DIR)-test/two.status
	printf '1. first\n2. second\n' > $(RELEASE_DIR)-test/readme.md
	python3 flow/release_table.py $(RELEASE_DIR)-test --checks "two" --misses /dev/null --readme $(RELEASE_DIR)-test/readme.md \
	  --out $(RELEASE_DIR)-test/table.md > /dev/null && { echo "release-table-test: an unlisted miss passed"; exit 1; } || true
	printf 'two\t2\tsecond\n' > $(RELEASE_DIR)-test/misses.txt
	python3 flow/release_table.py $(RELEASE_DIR)-test --checks "two" --misses $(RELEASE_DIR)-test/misses.txt \
	  --readme $(RELEASE_DIR)-test/readme.md --out $(RELEASE_DIR)-test/table.md > /dev/null
	printf 'one\t1\tfirst\n' > $(RELEASE_DIR)-test/misses.txt
	python3 flow/release_table.py $(RELEASE_DIR)-test --checks "one" --misses $(RELEASE_DIR)-test/misses.txt \
	  --readme $(RELEASE_DIR)-test/readme.md --out $(RELEASE_DIR)-test/table.md > /dev/null && \
	  { echo "release-table-test: a listed miss that passes was accepted"; exit 1; } || true
	python3 flow/release_table.py $(RELEASE_DIR)-test --checks "one three" --misses /dev/null \
	  --readme $(RELEASE_DIR)-test/readme.md --out $(RELEASE_DIR)-test/table.md > /dev/null && \
	  { echo "release-table-test: a check that did not run was accepted"; exit 1; } || true
	printf 'two\t7\tnone\n' > $(RELEASE_DIR)-test/misses.txt
	python3 flow/release_table.py $(RELEASE_DIR)-test --checks "two" --misses $(RELEASE_DIR)-test/misses.txt \
	  --readme $(RELEASE_DIR)-test/readme.md --out $(RELEASE_DIR)-test/table.md > /dev/null && \
	  { echo "release-table-test: a miss naming no known issue was accepted"; exit 1; } || true
	@# the tool check must stop on a PATH without rumur and name it
	rm -rf $(RELEASE_DIR)-test/bin && mkdir -p $(RELEASE_DIR)-test/bin
	for tool in $(filter-out rumur,$(RELEASE_TOOLS)); do ln -s "$$(command -v $$tool)" $(RELEASE_DIR)-test/bin/$$tool; done
	if $(MAKE) --no-print-directory release-tools RELEASE_TOOL_PATH=$(abspath $(RELEASE_DIR)-test/bin) \
	    > $(RELEASE_DIR)-test/tools.log 2>&1; then echo "release-table-test: the tool check passed without rumur"; exit 1; fi
	grep -qx 'release: missing tools: rumur' $(RELEASE_DIR)-test/tools.log || { cat $(RELEASE_DIR)-test/tools.log; exit 1; }
	@echo "release-table-test: PASS"
