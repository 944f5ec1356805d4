RELEASE_SEEDS := 1 2 3 4
RELEASE_COMMA := ,
RELEASE_EMPTY :=
RELEASE_SEED_LIST := $(subst $(RELEASE_EMPTY) $(RELEASE_EMPTY),$(RELEASE_COMMA),$(strip $(RELEASE_SEEDS)))
RELEASE_RUN   := $(FLOW_DIR)/seed$(FLOW_SEED)

.PHONY: release release-pnr release-skew release-bit release-flash

# every full-size check; a miss fails the target
release: model corpus-runs corpus-wordlist engine-ooc engine-rate dict-ooc dispatch-ooc port-ooc ctl-ooc tb-long \
         tb-coverage tb-xcheck gate-smoke flow-io-cells flow-image-check release-pnr release-skew release-flash
	@echo "release: every check passed"

# the committed seed and at least one other must meet every clock, and every seed is reported
release-pnr: $(foreach seed,$(RELEASE_SEEDS),$(FLOW_DIR)/seed$(seed)/report.json)
	python3 flow/release_pnr.py $(FLOW_DIR) --seeds $(RELEASE_SEED_LIST) --committed $(FLOW_SEED) \
	  --lpf $(FLOW_LPF) --no-paths $(FLOW_NO_PATHS)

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

release-skew: $(RELEASE_RUN)/report.json
	python3 flow/check_skew.py $(RELEASE_RUN)/report.json --routed $(RELEASE_RUN)/routed.json --doc doc/clocks.rst \
	  --lpf $(FLOW_LPF)

# bitstreams and the flash image
release-bit: $(RELEASE_RUN)/montero.bit

$(RELEASE_RUN)/montero.bit: $(RELEASE_RUN)/report.json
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
