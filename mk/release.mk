RELEASE_SEEDS := 1 2 3 4
RELEASE_COMMA := ,
RELEASE_EMPTY :=
RELEASE_SEED_LIST := $(subst $(RELEASE_EMPTY) $(RELEASE_EMPTY),$(RELEASE_COMMA),$(strip $(RELEASE_SEEDS)))
RELEASE_RUN   := $(FLOW_DIR)/seed$(FLOW_SEED)
RELEASE_DIR   := $(BUILD)/release
RELEASE_MISSES := flow/release_misses.txt

.PHONY: release release-prep release-checks release-after release-pnr release-skew release-bit release-flash \
        release-shadow release-hashes release-table-test

# every full-size check, each in a make of its own so that a miss stops no other; the shared inputs
# are built first, so the checks running side by side never build one file twice
# longest first, because make starts them in this order
RELEASE_CHECKS := gate-smoke gate-check-test release-pnr tb-long dict-ooc engine-ooc port-ooc dispatch-ooc ctl-ooc engine-rate \
                  port-equiv-history port-header-check tb-coverage model corpus-runs tb-xcheck corpus-wordlist \
                  flow-io-cells flow-image-check
# one at a time, because release-flash and release-hashes both build the flash image
RELEASE_AFTER  := release-skew release-shadow release-flash release-hashes
RELEASE_TB_JOBS ?= 6

release:
	rm -rf $(RELEASE_DIR)
	@mkdir -p $(RELEASE_DIR)
	git rev-parse HEAD > $(RELEASE_DIR)/commit.txt
	git status --porcelain --untracked-files=no > $(RELEASE_DIR)/changes.txt
	$(MAKE) --no-print-directory release-prep
	-$(MAKE) --no-print-directory -k release-checks
	-$(MAKE) --no-print-directory -k -j1 release-after
	python3 flow/release_table.py $(RELEASE_DIR) --checks "$(RELEASE_CHECKS) $(RELEASE_AFTER)" \
	  --misses $(RELEASE_MISSES) --readme README.md --out $(RELEASE_DIR)/table.md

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
# every routed pin path of every seed is held to its bound in doc/timing.rst
release-pnr: $(foreach seed,$(RELEASE_SEEDS),$(FLOW_DIR)/seed$(seed)/report.json)
	@status=0; \
	python3 flow/release_pnr.py $(FLOW_DIR) --seeds $(RELEASE_SEED_LIST) --committed $(FLOW_SEED) \
	  --lpf $(FLOW_LPF) --no-paths $(FLOW_NO_PATHS) || status=1; \
	for seed in $(RELEASE_SEEDS); do \
	  echo "seed $$seed pin paths"; \
	  python3 flow/pin_paths.py $(FLOW_DIR)/seed$$seed/report.json --routed $(FLOW_DIR)/seed$$seed/routed.json \
	    --doc $(FLOW_PIN_BOUNDS) --lpf $(FLOW_LPF) > $(FLOW_DIR)/seed$$seed/pins.txt 2>&1 || status=1; \
	  grep -E '^(FAIL|pin_paths)' $(FLOW_DIR)/seed$$seed/pins.txt; \
	done; test $$status -eq 0

# nextpnr exits non-zero on a missed clock but still writes its files, so its status is kept
# beside the reports and a seed without a report is judged by release_pnr.py, not by make; the
# placement is written before routing, so a seed that does not route still has its picture
$(FLOW_DIR)/seed%/report.json: $(FLOW_IMAGE) $(FLOW_LPF) $(FLOW_FLOORPLAN)
	@mkdir -p $(@D)
	rm -f $@ $(@D)/report.tmp.json
	PLACE_DUMP=$(@D)/placed.json nextpnr-ecp5 $(FLOW_DEVICE) --lpf $(FLOW_LPF) --json $< --placer $(FLOW_PLACER) --seed $* \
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

# the engine domain's counter shadow takes the OR of its group words in one cycle
release-shadow: $(foreach seed,$(RELEASE_SEEDS),$(FLOW_DIR)/seed$(seed)/report.json)
	python3 flow/endpoint_timing.py $^ --cells 'statistics\.eng_snapshot\.src_shadow' --clock eng_clk \
	  --period 11.111 --expect 64

# bitstreams and the flash image
release-bit: $(RELEASE_RUN)/montero.bit

# only a committed seed that met every clock is packed
$(RELEASE_RUN)/montero.bit: $(RELEASE_RUN)/report.json
	test "$$(cat $(RELEASE_RUN)/pnr.status)" = 0 || { echo "seed $(FLOW_SEED) did not meet its clocks, not packed"; exit 1; }
	ecppack --compress --input $(RELEASE_RUN)/montero.config --bit $@

RELEASE_GOLDEN  ?= $(RELEASE_RUN)/montero.bit
RELEASE_FLASH   := $(FLOW_DIR)/flash.bin

release-flash: $(RELEASE_FLASH)
	python3 flow/check_flash.py $<

# ecpmulti places the golden bitstream second in its chain and will not run without a further
# input and address, so a spare golden copy sits at 0xC00000, outside every other region
$(RELEASE_FLASH): $(RELEASE_RUN)/montero.bit $(RELEASE_GOLDEN)
	ecpmulti --flashsize 128 --input $(RELEASE_RUN)/montero.bit --golden $(RELEASE_GOLDEN) --goldenaddr 0x400000 \
	  --input $(RELEASE_GOLDEN) --address 0xC00000 --output $@.tmp > $@.log
	mv $@.tmp $@

release-hashes: $(RELEASE_RUN)/montero.bit $(RELEASE_FLASH)
	@mkdir -p $(RELEASE_DIR)
	sha256sum $^ | sed 's| $(BUILD)/| |' | tee $(RELEASE_DIR)/hashes.txt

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
	@echo "release-table-test: PASS"
