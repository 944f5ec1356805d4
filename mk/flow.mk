FLOW_DIR      := $(BUILD)/flow
FLOW_TOP      ?= montero_top
FLOW_SOURCES  ?= flow/sources.f
FLOW_LPF      ?= constraints/montero.lpf
FLOW_SEED     ?= 1
# on the flat image the static placer leaves fewer overused wires to router2 than HeAP
# (runs/pnr-full.md)
FLOW_PLACER   ?= static
FLOW_GENERICS ?=
# The block RAMs are fixed at the sites of flow/ebr_sites.txt before placement, because with 202 of
# the 208 in use the static placer could leave a sixth of them overlapping and never legalise (seed 2
# of f5e4bde, runs/pnr-full.md). The small proof designs set FLOW_FLOORPLAN empty.
FLOW_FLOORPLAN ?= flow/ebr_place.py
FLOW_PRE_PLACE = $(if $(FLOW_FLOORPLAN),--pre-place $(FLOW_FLOORPLAN))
FLOW_FLOORPLAN_INPUTS = $(FLOW_FLOORPLAN) $(if $(filter flow/ebr_place.py,$(FLOW_FLOORPLAN)),flow/ebr_sites.txt)
# nextpnr 0.11.1 limits the legaliser to max(10000, cells^2 / 8) attempts per cell in 32-bit
# arithmetic, which wraps above about 46,000 cells; the eight-engine netlist then gets either an
# arbitrary limit or 10,000, at which it fails, so the limit is lifted; router1 routes the image
# of 1780e56 in minutes, where router2 climbs again after its best iteration (runs/pnr-full.md)
FLOW_PNR_FLAGS ?= --placer-heap-cell-placement-timeout 0 --router router1 --threads 2
FLOW_OUT      := $(FLOW_DIR)/$(FLOW_TOP)
FLOW_YOSYS    := $(shell yosys-config --datdir 2>/dev/null)
FLOW_CELLS    := $(FLOW_DIR)/ecp5_cells.v
FLOW_DEVICE   := --85k --package CABGA381 --speed 8
FLOW_VCCIO    := 0=3.3,1=3.3,8=3.3,2=2.5,3=2.5,6=2.5,7=2.5
FLOW_DQS      := 'phy(\d)_(rxd\[\d\]|rx_ctl|txc|txd\[\d\]|tx_ctl)=phy\1_rxc'
FLOW_NO_PATHS := osc_clk,tx_clk_90

.PHONY: flow-synth flow-image flow-image-check flow-boundaries flow-pnr flow-pack flow-pack-check flow-timing flow-pin-paths flow-skew flow-crossings flow-png flow-pins flow-pll flow-io-cells \
        flow-check-test flow-sim-test flow-ram-mutant flow-io-proof flow-resets flow-resets-test flow-test flow-clean

# read_slang needs every primitive with its parameters, and Yosys keeps DP16KD apart from the others;
# the I/O registers are only maps onto TRELLIS_FF in cells_ff.vh, so they are declared as black boxes
# here and synth_ecp5 maps them with syn_useioff set; the file is remade whenever this recipe changes
$(FLOW_CELLS): $(FLOW_YOSYS)/ecp5/cells_bb.v $(FLOW_YOSYS)/ecp5/cells_sim.v $(FLOW_YOSYS)/ecp5/cells_ff.vh mk/flow.mk
	@mkdir -p $(FLOW_DIR)
	cp $(FLOW_YOSYS)/ecp5/cells_bb.v $@.tmp
	echo '(* blackbox *)' >> $@.tmp
	sed -n '/^module DP16KD(/,/^endmodule/p' $(FLOW_YOSYS)/ecp5/cells_sim.v >> $@.tmp
	sed -n 's/^module \(IFS1P3[BD]X([^)]*);\) *\(parameter GSR = "ENABLED";\).*/(* blackbox *) module \1 \2 endmodule/p' \
	  $(FLOW_YOSYS)/ecp5/cells_ff.vh >> $@.tmp
	grep -q '^module DP16KD(' $@.tmp
	test $$(grep -c '^(\* blackbox \*) module IFS1P3[BD]X(' $@.tmp) -eq 2
	mv $@.tmp $@

# synthesis, hierarchy kept for the per-module figures and flattened afterwards (flow/synth.py)
flow-synth: $(FLOW_OUT)/synth.json

$(FLOW_OUT)/synth.json: $(shell cat $(FLOW_SOURCES)) $(FLOW_SOURCES) $(FLOW_CELLS) flow/synth.py
	@mkdir -p $(FLOW_OUT)
	FLOW_CELLS=$(FLOW_CELLS) FLOW_SOURCES=$(FLOW_SOURCES) FLOW_TOP=$(FLOW_TOP) FLOW_GENERICS="$(FLOW_GENERICS)" \
	  FLOW_OUT=$(FLOW_OUT) yosys -q -l $(FLOW_OUT)/synth.log -y flow/synth.py
	grep -q '^small_resets: ' $(FLOW_OUT)/synth.log
	grep -q '^synth: done' $(FLOW_OUT)/synth.log
	python3 flow/synth_stats.py $(FLOW_OUT)/stat.json --top $(FLOW_TOP) > $(FLOW_OUT)/units.txt
	cat $(FLOW_OUT)/units.txt
	mv $@.tmp $@

# The image for place and route is synthesized flat, because that packs into fewer logic cells
# (runs/synth-full.md); the hierarchical netlist above gives the per-unit figures.
FLOW_IMAGE_DIR := $(FLOW_DIR)/$(FLOW_TOP)-flat
FLOW_IMAGE     := $(FLOW_IMAGE_DIR)/synth.json

flow-image: $(FLOW_IMAGE)

$(FLOW_IMAGE): $(shell cat $(FLOW_SOURCES)) $(FLOW_SOURCES) $(FLOW_CELLS) flow/synth.py
	@mkdir -p $(FLOW_IMAGE_DIR)
	FLOW_FLATTEN=1 FLOW_CELLS=$(FLOW_CELLS) FLOW_SOURCES=$(FLOW_SOURCES) FLOW_TOP=$(FLOW_TOP) \
	  FLOW_GENERICS="$(FLOW_GENERICS)" FLOW_OUT=$(FLOW_IMAGE_DIR) yosys -q -l $(FLOW_IMAGE_DIR)/synth.log -y flow/synth.py
	grep -q '^small_resets: ' $(FLOW_IMAGE_DIR)/synth.log
	grep -q '^synth: done' $(FLOW_IMAGE_DIR)/synth.log
	python3 flow/synth_stats.py $(FLOW_IMAGE_DIR)/stat.json --top $(FLOW_TOP) > $(FLOW_IMAGE_DIR)/units.txt
	cat $(FLOW_IMAGE_DIR)/units.txt
	mv $@.tmp $@

# every synchronizer of the hierarchical netlist is still there in the flat image
FLOW_KEPT := rtl/reset_sync.sv rtl/ctl/ctl_sync.sv rtl/port/sync_bit.sv

flow-image-check: $(FLOW_OUT)/synth.json $(FLOW_IMAGE) flow/check_image.py
	python3 flow/check_image.py $(FLOW_OUT)/synth.json $(FLOW_IMAGE) --top $(FLOW_TOP) --files $(FLOW_KEPT)

# place and route
flow-pnr: $(FLOW_OUT)/report.json

$(FLOW_OUT)/report.json: $(FLOW_IMAGE) $(FLOW_LPF) $(FLOW_FLOORPLAN_INPUTS)
	@mkdir -p $(FLOW_OUT)
	nextpnr-ecp5 $(FLOW_DEVICE) --lpf $(FLOW_LPF) --json $< --placer $(FLOW_PLACER) --seed $(FLOW_SEED) $(FLOW_PNR_FLAGS) $(FLOW_PRE_PLACE) \
	  --textcfg $(FLOW_OUT)/montero.config --write $(FLOW_OUT)/routed.json \
	  --report $@.tmp --detailed-timing-report -l $(FLOW_OUT)/pnr.log -q
	mv $@.tmp $@

flow-timing: $(FLOW_OUT)/report.json
	python3 flow/timing_report.py $< --log $(FLOW_OUT)/pnr.log --lpf $(FLOW_LPF) \
	  --no-paths $(FLOW_NO_PATHS) $(FLOW_TIMING_ARGS) > $(FLOW_OUT)/timing.txt 2>&1 || \
	  { cat $(FLOW_OUT)/timing.txt; exit 1; }
	cat $(FLOW_OUT)/timing.txt

# every routed pin path against its bound
FLOW_PIN_BOUNDS ?= doc/timing.rst

flow-pin-paths: $(FLOW_OUT)/report.json
	python3 flow/pin_paths.py $< --routed $(FLOW_OUT)/routed.json --doc $(FLOW_PIN_BOUNDS) --lpf $(FLOW_LPF) \
	  > $(FLOW_OUT)/pins.txt 2>&1 || { cat $(FLOW_OUT)/pins.txt; exit 1; }
	cat $(FLOW_OUT)/pins.txt

# routed skew of every Gray-coded bus of the crossing table
flow-skew: $(FLOW_OUT)/report.json
	python3 flow/check_skew.py $< --routed $(FLOW_OUT)/routed.json --doc doc/clocks.rst --lpf $(FLOW_LPF)

# every register-to-register path between two clocks against its crossing; the setup times and the
# LUT RAM's write-to-read delay come from the Trellis timing data that nextpnr's own delays are built from
FLOW_SPEED_DB ?= $(abspath $(dir $(shell command -v ecppack 2>/dev/null))../share/trellis/database/ECP5/timing/speed_8/cells.json)

flow-crossings: $(FLOW_OUT)/report.json
	python3 flow/check_crossings.py $< --routed $(FLOW_OUT)/routed.json --doc doc/clocks.rst --lpf $(FLOW_LPF) \
	  --speed-db $(FLOW_SPEED_DB)

# no register-to-register path crosses two unit boundaries in one cycle, except the listed classes
flow-boundaries: $(FLOW_OUT)/synth.json flow/boundaries.txt
	python3 flow/check_boundaries.py $< --allow flow/boundaries.txt > $(FLOW_OUT)/boundaries.txt 2>&1 || \
	  { cat $(FLOW_OUT)/boundaries.txt; exit 1; }
	grep -E '^(allowed|listed miss|[0-9]+ path classes)' $(FLOW_OUT)/boundaries.txt

# asynchronous resets against their allowed roots
FLOW_RESET_NETLIST ?= $(FLOW_OUT)/synth.json
FLOW_RESET_ROOTS   := flow/reset_roots.txt

flow-resets: $(FLOW_RESET_NETLIST) flow/check_resets.py $(FLOW_RESET_ROOTS)
	@mkdir -p $(FLOW_DIR)
	python3 flow/check_resets.py $< --top $(FLOW_TOP) --roots $(FLOW_RESET_ROOTS) --card-only eng_clk,tx_clk \
	  --report $(FLOW_DIR)/resets.txt

flow-resets-test: $(FLOW_CELLS) flow/check_resets.py flow/reset_proof.sv
	FLOW_DIR=$(FLOW_DIR) FLOW_CELLS=$(FLOW_CELLS) sh flow/reset_check_test.sh

flow-io-cells: $(FLOW_IMAGE)
	python3 flow/check_io_cells.py $< --top $(FLOW_TOP)

flow-png: $(FLOW_OUT)/report.json
	python3 flow/place_png.py $(FLOW_OUT)/routed.json $(FLOW_OUT)/placement.png

# bitstream
flow-pack: $(FLOW_OUT)/montero.bit

$(FLOW_OUT)/montero.bit: $(FLOW_OUT)/report.json
	ecppack --compress --input $(FLOW_OUT)/montero.config --bit $@

flow-pack-check: $(FLOW_OUT)/synth.json $(FLOW_LPF)
	nextpnr-ecp5 $(FLOW_DEVICE) --lpf $(FLOW_LPF) --json $< --pack-only -l $(FLOW_OUT)/pack.log -q

# pin plan and PLL settings
$(FLOW_DIR)/ports.json: $(shell cat flow/sources.f) flow/sources.f $(FLOW_CELLS)
	@mkdir -p $(FLOW_DIR)
	yosys -q -p "read_slang -v $(FLOW_CELLS) -f flow/sources.f --top montero_top; write_json $@"

flow-pins: $(FLOW_DIR)/ports.json
	python3 flow/check_pins.py $(FLOW_LPF) --netlist $< --bank-vccio $(FLOW_VCCIO) --dqs-group $(FLOW_DQS) \
	  --doc doc/pins.rst

flow-pll:
	python3 flow/check_pll.py rtl/clock_gen.sv --lpf $(FLOW_LPF)

# every check must reject a broken input
flow-check-test: $(FLOW_DIR)/ports.json
	$(MAKE) --no-print-directory flow-pnr FLOW_TOP=io_proof FLOW_SOURCES=flow/io_proof.f FLOW_PLACER=static FLOW_FLOORPLAN=
	FLOW_DIR=$(FLOW_DIR) sh flow/check_test.sh

# primitive models, each test under Icarus and Verilator
FLOW_SIM       ?= $(FLOW_DIR)/sim
FLOW_MODELS    ?= sim/ecp5
FLOW_SIM_TESTS := tb_clock_gen tb_ddr tb_misc tb_ram tb_ram_collision tb_multiplier
flow_sim_tb_clock_gen  := rtl/clock_gen.sv $(FLOW_MODELS)/EHXPLLL.v $(FLOW_MODELS)/DCCA.v
flow_sim_tb_ddr        := $(FLOW_MODELS)/IDDRX1F.v $(FLOW_MODELS)/ODDRX1F.v $(FLOW_MODELS)/DELAYG.v
flow_sim_tb_misc       := rtl/reset_sync.sv $(FLOW_MODELS)/DCCA.v $(FLOW_MODELS)/USRMCLK.v
flow_sim_tb_ram        := $(FLOW_MODELS)/DP16KD.v
flow_sim_tb_ram_collision := $(FLOW_MODELS)/DP16KD.v
flow_sim_tb_multiplier := $(FLOW_MODELS)/MULT18X18D.v

flow-sim-test: $(addprefix flow-icarus-,$(FLOW_SIM_TESTS)) $(addprefix flow-verilator-,$(FLOW_SIM_TESTS)) flow-ram-mutant

# the collision test must fail on a block RAM model that returns a defined word on a collision
flow-ram-mutant:
	@mkdir -p $(FLOW_SIM)/mutant
	sed 's/^    spoil = .*;$$/    spoil = value;/' $(FLOW_MODELS)/DP16KD.v > $(FLOW_SIM)/mutant/DP16KD.v
	test $$(grep -c '^    spoil = value;$$' $(FLOW_SIM)/mutant/DP16KD.v) -eq 2
	for sim in icarus verilator; do \
	  if $(MAKE) --no-print-directory flow-$$sim-tb_ram_collision FLOW_MODELS=$(FLOW_SIM)/mutant FLOW_SIM=$(FLOW_SIM)/mutant \
	      > $(FLOW_SIM)/mutant/$$sim.log 2>&1; then echo "flow-ram-mutant: $$sim passed a model without collisions"; exit 1; fi; \
	  grep -q '^FAIL port B read of a row port A writes' $(FLOW_SIM)/mutant/$$sim.log || { cat $(FLOW_SIM)/mutant/$$sim.log; exit 1; }; \
	  echo "flow-ram-mutant: $$sim fails on a model without collisions, as it must"; \
	done

flow-icarus-%:
	@mkdir -p $(FLOW_SIM)
	iverilog -g2012 -o $(FLOW_SIM)/$*.vvp sim/unit/ecp5/$*.sv $(flow_sim_$*)
	vvp -n $(FLOW_SIM)/$*.vvp > $(FLOW_SIM)/$*.icarus.log || { cat $(FLOW_SIM)/$*.icarus.log; exit 1; }
	grep -x 'PASS $*' $(FLOW_SIM)/$*.icarus.log

flow-verilator-%:
	@mkdir -p $(FLOW_SIM)
	verilator --binary --timing -j 3 -Wall -Wno-DECLFILENAME -Wno-PINCONNECTEMPTY -Wno-BLKSEQ -Wno-PROCASSINIT --top-module $* -Mdir $(FLOW_SIM)/$*.obj -o $* \
	  sim/unit/ecp5/$*.sv $(flow_sim_$*) > $(FLOW_SIM)/$*.build.log 2>&1 || { cat $(FLOW_SIM)/$*.build.log; exit 1; }
	$(FLOW_SIM)/$*.obj/$* > $(FLOW_SIM)/$*.verilator.log || { cat $(FLOW_SIM)/$*.verilator.log; exit 1; }
	grep -x 'PASS $*' $(FLOW_SIM)/$*.verilator.log

# the pin plan on the device with every RGMII cell in place
flow-io-proof:
	$(MAKE) flow-io-cells flow-pnr flow-timing flow-pin-paths flow-pack flow-png FLOW_TOP=io_proof FLOW_SOURCES=flow/io_proof.f FLOW_PLACER=static FLOW_FLOORPLAN= \
	  FLOW_TIMING_ARGS=--require-met

flow-test: flow-pins flow-pll flow-check-test flow-sim-test flow-pack-check flow-resets-test

flow-clean:
	rm -rf $(FLOW_DIR)
