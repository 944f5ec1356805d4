CTL_DIR       := $(BUILD)/ctl
CTL_RTL       := rtl/montero_pkg.sv rtl/io/input_register.sv $(sort $(wildcard rtl/ctl/*.sv))
CTL_MODELS    := sim/ecp5/DP16KD.v sim/ecp5/IFS1P3BX.v sim/ecp5/IFS1P3DX.v
CTL_TB_SV     := sim/unit/ctl/ctl_tb_top.sv
CTL_TB_CPP    := sim/unit/ctl/ctl_tb.cpp
CTL_LINT_CFG  := sim/unit/ctl/lint.vlt
CTL_MODEL_LIB := $(BUILD)/model/libmbrmodel.a
CTL_MODEL_BIN := $(BUILD)/model/bin
# made by flow.mk: the primitives with their parameters, the page buffer's DP16KD and the input registers
CTL_CELLS     := $(BUILD)/flow/ecp5_cells.v
CTL_TOPS      := ctl_top ctl_stats flash_loader dict_installer
CTL_IMAGES    := $(CTL_DIR)/images
CTL_JOBS      ?= 3

.PHONY: ctl-lint ctl-build ctl-images ctl-test ctl-synth ctl-mutants ctl-ooc ctl-clean

# lint
ctl-lint: $(CTL_CELLS)
	@mkdir -p $(CTL_DIR)
	set -e; for top in $(CTL_TOPS) flash_window ctl_tb_top; do \
	  verilator --lint-only -Wall --timescale 1ps/1ps $(CTL_LINT_CFG) $(CTL_MODELS) $(CTL_RTL) $(CTL_TB_SV) \
	    --top-module $$top; \
	done
	verilator --lint-only -Wall --timescale 1ps/1ps $(CTL_LINT_CFG) $(CTL_MODELS) $(CTL_RTL) --top-module ctl_top \
	  -GENGINES=1 -GLAZY_DEPTH=1
	verilator --lint-only -Wall --timescale 1ps/1ps $(CTL_LINT_CFG) $(CTL_MODELS) $(CTL_RTL) sim/unit/ctl/ctl_ooc.sv \
	  --top-module ctl_ooc
	set -e; for top in $(CTL_TOPS); do \
	  yosys -q -l $(CTL_DIR)/lint_$$top.log -p "read_slang -v $(CTL_CELLS) $(CTL_RTL) --top $$top; hierarchy -check -top $$top"; \
	done
	yosys -q -l $(CTL_DIR)/lint_ctl_top_e1.log -p "read_slang -v $(CTL_CELLS) $(CTL_RTL) --top ctl_top -G ENGINES=1; \
	  hierarchy -check -top ctl_top"
	@echo "ctl-lint: clean"

# testbench, plain and with synchronizers that resolve on a random edge
CTL_VFLAGS := --cc --exe --build -j $(CTL_JOBS) -Wno-fatal --timescale 1ps/1ps --top-module ctl_tb_top \
              -CFLAGS "-std=c++17 -O2 -I$(abspath model)" -LDFLAGS "$(abspath $(CTL_MODEL_LIB))"

ctl-build: $(CTL_DIR)/obj/ctl_tb $(CTL_DIR)/obj_random/ctl_tb

$(CTL_DIR)/obj/ctl_tb: $(CTL_RTL) $(CTL_MODELS) $(CTL_TB_SV) $(CTL_TB_CPP) $(CTL_MODEL_LIB) model/mbr_model.hpp
	@mkdir -p $(CTL_DIR)
	verilator $(CTL_VFLAGS) -Mdir $(CTL_DIR)/obj -o ctl_tb $(CTL_MODELS) $(CTL_RTL) $(CTL_TB_SV) \
	  $(abspath $(CTL_TB_CPP)) > $(CTL_DIR)/build.log

$(CTL_DIR)/obj/ctl_tb $(CTL_DIR)/obj_random/ctl_tb: sim/unit/ctl/ctl_tb_counters.inc

$(CTL_DIR)/obj_random/ctl_tb: $(CTL_RTL) $(CTL_MODELS) $(CTL_TB_SV) $(CTL_TB_CPP) $(CTL_MODEL_LIB) model/mbr_model.hpp
	@mkdir -p $(CTL_DIR)
	verilator $(CTL_VFLAGS) -DSIM_RANDOM_SYNC -Mdir $(CTL_DIR)/obj_random -o ctl_tb $(CTL_MODELS) $(CTL_RTL) \
	  $(CTL_TB_SV) $(abspath $(CTL_TB_CPP)) > $(CTL_DIR)/build_random.log

# flash images from the model's tools
CTL_FLASHES := good corrupt_update blank_update bad_count full_count both_bad \
               verify_type verify_omit verify_prefix verify_suffix verify_edge verify_both

ctl-images: $(foreach f,$(CTL_FLASHES),$(CTL_IMAGES)/flash_$(f).bin)

$(CTL_IMAGES)/update.bin $(CTL_IMAGES)/golden.bin: sim/unit/ctl/update_words.txt sim/unit/ctl/golden_words.txt \
    sim/unit/ctl/transforms.txt $(CTL_MODEL_BIN)/mbr-image
	@mkdir -p $(CTL_IMAGES)
	$(CTL_MODEL_BIN)/mbr-image build --words sim/unit/ctl/update_words.txt --transforms sim/unit/ctl/transforms.txt \
	  -o $(CTL_IMAGES)/update.bin
	$(CTL_MODEL_BIN)/mbr-image build --words sim/unit/ctl/golden_words.txt --transforms sim/unit/ctl/transforms.txt \
	  -o $(CTL_IMAGES)/golden.bin

# corrupt copies: a store byte (crc), the version (header), word counts over 2,048 (header)
$(CTL_IMAGES)/update_crc.bin $(CTL_IMAGES)/update_count.bin $(CTL_IMAGES)/golden_version.bin \
    $(CTL_IMAGES)/blank.bin: $(CTL_IMAGES)/update.bin $(CTL_IMAGES)/golden.bin
	cp $(CTL_IMAGES)/update.bin $(CTL_IMAGES)/update_crc.bin
	printf 'X' | dd of=$(CTL_IMAGES)/update_crc.bin bs=1 seek=100000 conv=notrunc 2>/dev/null
	cp $(CTL_IMAGES)/update.bin $(CTL_IMAGES)/update_count.bin
	printf '\010\001' | dd of=$(CTL_IMAGES)/update_count.bin bs=1 seek=20 conv=notrunc 2>/dev/null
	cp $(CTL_IMAGES)/golden.bin $(CTL_IMAGES)/golden_version.bin
	printf '\002' | dd of=$(CTL_IMAGES)/golden_version.bin bs=1 seek=5 conv=notrunc 2>/dev/null
	: > $(CTL_IMAGES)/blank.bin
	! $(CTL_MODEL_BIN)/mbr-image check $(CTL_IMAGES)/update_crc.bin > /dev/null 2>&1
	! $(CTL_MODEL_BIN)/mbr-image check $(CTL_IMAGES)/update_count.bin > /dev/null 2>&1
	! $(CTL_MODEL_BIN)/mbr-image check $(CTL_IMAGES)/golden_version.bin > /dev/null 2>&1

$(CTL_IMAGES)/flash_good.bin: $(CTL_IMAGES)/update.bin $(CTL_IMAGES)/golden.bin $(CTL_MODEL_BIN)/mbr-flash
	$(CTL_MODEL_BIN)/mbr-flash -o $@ --golden $(CTL_IMAGES)/golden.bin --update $(CTL_IMAGES)/update.bin

$(CTL_IMAGES)/flash_corrupt_update.bin: $(CTL_IMAGES)/update_crc.bin $(CTL_MODEL_BIN)/mbr-flash
	$(CTL_MODEL_BIN)/mbr-flash -o $@ --golden $(CTL_IMAGES)/golden.bin --update $(CTL_IMAGES)/update_crc.bin

$(CTL_IMAGES)/flash_blank_update.bin: $(CTL_IMAGES)/update_crc.bin $(CTL_MODEL_BIN)/mbr-flash
	$(CTL_MODEL_BIN)/mbr-flash -o $@ --golden $(CTL_IMAGES)/golden.bin --update $(CTL_IMAGES)/blank.bin

$(CTL_IMAGES)/flash_bad_count.bin: $(CTL_IMAGES)/update_crc.bin $(CTL_MODEL_BIN)/mbr-flash
	$(CTL_MODEL_BIN)/mbr-flash -o $@ --golden $(CTL_IMAGES)/golden.bin --update $(CTL_IMAGES)/update_count.bin

# a good image with exactly 2,048 words of one length, the largest count the header check accepts
$(CTL_IMAGES)/update_full.bin: sim/unit/ctl/transforms.txt $(CTL_MODEL_BIN)/mbr-image
	@mkdir -p $(CTL_IMAGES)
	python3 -c "import itertools; [print(''.join(w)) for w in itertools.islice(itertools.product('abcdefgh', repeat=4), 2048)]" \
	  > $(CTL_IMAGES)/full_words.txt
	$(CTL_MODEL_BIN)/mbr-image build --words $(CTL_IMAGES)/full_words.txt --transforms sim/unit/ctl/transforms.txt -o $@

$(CTL_IMAGES)/flash_full_count.bin: $(CTL_IMAGES)/update_full.bin $(CTL_IMAGES)/golden.bin $(CTL_MODEL_BIN)/mbr-flash
	$(CTL_MODEL_BIN)/mbr-flash -o $@ --golden $(CTL_IMAGES)/golden.bin --update $(CTL_IMAGES)/update_full.bin

$(CTL_IMAGES)/flash_both_bad.bin: $(CTL_IMAGES)/update_crc.bin $(CTL_MODEL_BIN)/mbr-flash
	$(CTL_MODEL_BIN)/mbr-flash -o $@ --golden $(CTL_IMAGES)/golden_version.bin --update $(CTL_IMAGES)/update_crc.bin

# verify lists outside the format behind a good CRC: type 3, omit 10, prefix and suffix of 5 bytes;
# the edge image keeps omit 9, a parameter on an identity entry and a bad entry past the count, all accepted
CTL_PATCH_vtype   := 2:0=3
CTL_PATCH_vomit   := 5:1=10
CTL_PATCH_vprefix := 7:2=5
CTL_PATCH_vsuffix := 1:3=5
CTL_PATCH_vedge   := 5:1=9 0:1=12 12:0=7 12:2=9

.PRECIOUS: $(CTL_IMAGES)/update_v%.bin $(CTL_IMAGES)/golden_v%.bin

$(CTL_IMAGES)/update_v%.bin: sim/unit/ctl/update_words.txt sim/unit/ctl/transforms.txt $(CTL_MODEL_BIN)/mbr-image
	@mkdir -p $(CTL_IMAGES)
	$(CTL_MODEL_BIN)/mbr-image build --words $< --transforms sim/unit/ctl/transforms.txt \
	  $(foreach p,$(CTL_PATCH_v$*),--verify-byte $(p)) -o $@

$(CTL_IMAGES)/golden_v%.bin: sim/unit/ctl/golden_words.txt sim/unit/ctl/transforms.txt $(CTL_MODEL_BIN)/mbr-image
	@mkdir -p $(CTL_IMAGES)
	$(CTL_MODEL_BIN)/mbr-image build --words $< --transforms sim/unit/ctl/transforms.txt \
	  $(foreach p,$(CTL_PATCH_v$*),--verify-byte $(p)) -o $@

$(CTL_IMAGES)/flash_verify_%.bin: $(CTL_IMAGES)/update_v%.bin $(CTL_IMAGES)/golden.bin $(CTL_MODEL_BIN)/mbr-flash
	$(CTL_MODEL_BIN)/mbr-flash -o $@ --golden $(CTL_IMAGES)/golden.bin --update $<

$(CTL_IMAGES)/flash_verify_both.bin: $(CTL_IMAGES)/update_vtype.bin $(CTL_IMAGES)/golden_vprefix.bin \
    $(CTL_MODEL_BIN)/mbr-flash
	$(CTL_MODEL_BIN)/mbr-flash -o $@ --golden $(CTL_IMAGES)/golden_vprefix.bin --update $(CTL_IMAGES)/update_vtype.bin

# tests
ctl-test: ctl-build ctl-images
	sh sim/unit/ctl/mux_check.sh rtl/ctl $(CTL_DIR)/mux
	sh sim/unit/ctl/xcheck.sh rtl $(CTL_DIR)/xcheck
	sh sim/unit/ctl/run_tests.sh $(CTL_DIR) $(CTL_JOBS)

# synthesis figures against the budgets, with the whole-design flow's options and hierarchy kept
CTL_SYNTH := -noflatten -nowidelut

ctl-synth: $(CTL_CELLS)
	@mkdir -p $(CTL_DIR)/synth
	set -e; for run in ctl_top:8 ctl_top:1 ctl_stats:8 ctl_stats:1 flash_loader:0 dict_installer:0; do \
	  top=$${run%:*}; engines=$${run#*:}; name=$$top; params=; \
	  if [ $$engines != 0 ]; then name=$${top}_e$$engines; params="-G ENGINES=$$engines"; fi; \
	  yosys -q -l $(CTL_DIR)/synth/$$name.log -p "read_slang -v $(CTL_CELLS) $(CTL_RTL) --top $$top $$params \
	    --best-effort-hierarchy; hierarchy -top $$top; synth_ecp5 -top $$top $(CTL_SYNTH); \
	    tee -q -o $(CTL_DIR)/synth/$$name.txt stat -top $$top; tee -q -o $(CTL_DIR)/synth/$$name.json stat -json -top $$top"; \
	done
	python3 sim/unit/ctl/lut_budget.py \
	  --budget "registers, SPI, MDIO, statistics=1500:$(CTL_DIR)/synth/ctl_top_e8.json,$(CTL_DIR)/synth/ctl_stats_e8.json" \
	  --budget "the same, one engine=1500:$(CTL_DIR)/synth/ctl_top_e1.json,$(CTL_DIR)/synth/ctl_stats_e1.json" \
	  --budget "flash loader and image check=800:$(CTL_DIR)/synth/flash_loader.json,$(CTL_DIR)/synth/dict_installer.json" \
	  > $(CTL_DIR)/synth/budget.txt; status=$$?; cat $(CTL_DIR)/synth/budget.txt; exit $$status

# planted faults that the checks above must catch
# the budget check is tried on the synthesis reports, so ctl-synth runs first and may miss its budget
ctl-mutants: ctl-images $(CTL_MODEL_LIB)
	-$(MAKE) --no-print-directory ctl-synth > /dev/null
	sh sim/unit/ctl/mutants.sh $(CTL_DIR)/mutants

# out of context: ctl_clk at 67 MHz, eng_clk at 120, tx_clk and rx_clk at 167, seeds side by side under -j
CTL_OOC_DIR   := $(CTL_DIR)/ooc
CTL_OOC_SEEDS := 1 2 3 4
CTL_OOC_RUNS  := $(foreach s,$(CTL_OOC_SEEDS),$(CTL_OOC_DIR)/seed$(s))

$(CTL_OOC_DIR)/ctl_ooc.json: $(CTL_RTL) $(CTL_CELLS) sim/unit/ctl/ctl_ooc.sv
	@mkdir -p $(CTL_OOC_DIR)
	yosys -q -l $(CTL_OOC_DIR)/synth.log -p "\
	  read_slang -v $(CTL_CELLS) $(CTL_RTL) sim/unit/ctl/ctl_ooc.sv --top ctl_ooc --best-effort-hierarchy; \
	  hierarchy -top ctl_ooc; \
	  synth_ecp5 -top ctl_ooc $(CTL_SYNTH); \
	  tee -q -o $(CTL_OOC_DIR)/stat.txt stat -top ctl_ooc; \
	  flatten; \
	  opt_clean; \
	  write_json $@.tmp"
	mv $@.tmp $@

# the figures are kept when timing fails, and the check below decides
$(CTL_OOC_DIR)/seed%/status: $(CTL_OOC_DIR)/ctl_ooc.json sim/unit/ctl/ooc_clocks.py
	@mkdir -p $(dir $@)
	rm -f $(dir $@)report.json
	nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pre-pack sim/unit/ctl/ooc_clocks.py \
	  --json $< --seed $* --report $(dir $@)report.json -l $(dir $@)pnr.log -q; echo $$? > $@.tmp
	mv $@.tmp $@

ctl-ooc: $(foreach r,$(CTL_OOC_RUNS),$(r)/status) sim/unit/ctl/ooc_check.py
	python3 sim/unit/ctl/ooc_check.py $(CTL_OOC_RUNS) > $(CTL_OOC_DIR)/figures.txt; status=$$?; \
	  cat $(CTL_OOC_DIR)/figures.txt; exit $$status

ctl-clean:
	rm -rf $(CTL_DIR)
