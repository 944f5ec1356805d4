# The engines' lazy depth, for the card and the model alike. The shipped depth 2 keeps the folder of the
# release, and depth 1 builds in a folder of its own.
TB_LAZY_DEPTH ?= 2
TB_ENGINES ?=
TB_DIR := $(BUILD)/tb$(if $(filter-out 2,$(TB_LAZY_DEPTH)),-lazy$(TB_LAZY_DEPTH))$(if $(TB_ENGINES),-engines$(TB_ENGINES))

$(if $(filter 1 2,$(TB_LAZY_DEPTH)),,$(error TB_LAZY_DEPTH must be 1 or 2))

TB_SOURCES := $(sort $(wildcard sim/tb/*.cpp))
TB_HEADERS := $(sort $(wildcard sim/tb/*.hpp)) tests/cases/index_hits.hpp
TB_HARNESS := $(filter-out sim/tb/selftest.cpp,$(TB_SOURCES)) tests/cases/index_hits.cpp
TB_MODELS := $(filter-out sim/tb/main.cpp sim/tb/tests.cpp sim/tb/tests_%.cpp sim/tb/bench.cpp sim/tb/selftest.cpp,$(TB_SOURCES))
TB_RTL_PACKAGES := $(sort $(shell find rtl -name '*_pkg.sv' 2>/dev/null))
TB_RTL := $(TB_RTL_PACKAGES) $(filter-out $(TB_RTL_PACKAGES),$(sort $(shell find rtl -name '*.sv' 2>/dev/null)))
TB_PRIMITIVES := $(sort $(wildcard sim/ecp5/*.v))
TB_MODEL_LIB := $(BUILD)/model/libmbrmodel.a
TB_TOP_SOURCE := rtl/montero_top.sv
TB_JOBS ?= 3
TB_BUILD_JOBS ?= 8

# The write-in-progress poll of a load gives up after this many ctl_clk cycles (500 us) instead of the
# card's 3 s, so that a flash held busy fails a load within the short set. The flash model's longest
# operation, a block erase, takes 200 us.
TB_FLASH_BUSY_LIMIT := 25000

# the engine count is a define of tb_top, so a change of it must rebuild the simulators
TB_ENGINES_STAMP := $(TB_DIR)/engines-$(or $(TB_ENGINES),default).stamp
# TB_RESET_SKEW turns on the release-delay hook of reset_sync, which only this build has
TB_VERILATOR_FLAGS := --cc --exe --build --timing --timescale 1ps/1ps --top-module tb_top +define+TB_RESET_SKEW \
	$(if $(TB_ENGINES),+define+TB_ENGINES=$(TB_ENGINES)) -GLAZY_DEPTH=$(TB_LAZY_DEPTH) -GFLASH_BUSY_LIMIT=$(TB_FLASH_BUSY_LIMIT) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -j $(TB_BUILD_JOBS) -O3 --x-assign fast --x-initial fast \
	-CFLAGS "-std=c++17 -O2 -I$(CURDIR)/model -I$(CURDIR)/sim/tb -I$(CURDIR)/tests/cases -DTB_LAZY_DEPTH=$(TB_LAZY_DEPTH) -DTB_FLASH_BUSY_LIMIT=$(TB_FLASH_BUSY_LIMIT) \
	$(if $(TB_ENGINES),-DTB_ENGINES=$(TB_ENGINES))" \
	-LDFLAGS "$(abspath $(TB_MODEL_LIB))"

.PHONY: tb-build tb-build-trace tb-selftest tb-short tb-fewer tb-fewer-run tb-long tb-coverage tb-list tb-check-inputs

$(TB_ENGINES_STAMP):
	@mkdir -p $(dir $@)
	rm -f $(TB_DIR)/engines-*.stamp
	touch $@

tb-check-inputs:
	@test -f $(TB_TOP_SOURCE) || { echo "tb: $(TB_TOP_SOURCE) is missing, nothing to test"; exit 1; }
	@test -n "$(TB_PRIMITIVES)" || { echo "tb: no ECP5 primitive models in sim/ecp5"; exit 1; }

$(TB_DIR)/tb_selftest: $(TB_MODELS) sim/tb/selftest.cpp $(TB_HEADERS) $(TB_MODEL_LIB)
	@mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -Wall -Wextra -Werror -Imodel -Isim/tb -DTB_LAZY_DEPTH=$(TB_LAZY_DEPTH) sim/tb/selftest.cpp $(TB_MODELS) $(TB_MODEL_LIB) -o $@

tb-selftest: $(TB_DIR)/tb_selftest
	$(TB_DIR)/tb_selftest 2> $(TB_DIR)/selftest.log

$(TB_DIR)/tb_sim: $(TB_RTL) $(TB_PRIMITIVES) sim/tb/tb_top.sv $(TB_HARNESS) $(TB_HEADERS) $(TB_MODEL_LIB) $(TB_ENGINES_STAMP) | tb-check-inputs
	@mkdir -p $(TB_DIR)/obj
	verilator $(TB_VERILATOR_FLAGS) -Mdir $(TB_DIR)/obj -o tb_sim \
		$(TB_PRIMITIVES) $(TB_RTL) sim/tb/tb_top.sv $(abspath $(TB_HARNESS)) > $(TB_DIR)/build.log 2>&1 \
		|| { tail -40 $(TB_DIR)/build.log; echo "tb: verilator build failed, see $(TB_DIR)/build.log"; exit 1; }
	cp $(TB_DIR)/obj/tb_sim $@.new && mv $@.new $@

$(TB_DIR)/tb_sim_cov: $(TB_RTL) $(TB_PRIMITIVES) sim/tb/tb_top.sv $(TB_HARNESS) $(TB_HEADERS) $(TB_MODEL_LIB) $(TB_ENGINES_STAMP) | tb-check-inputs
	@mkdir -p $(TB_DIR)/obj_cov
	verilator $(TB_VERILATOR_FLAGS) --coverage-line -Mdir $(TB_DIR)/obj_cov -o tb_sim_cov \
		$(TB_PRIMITIVES) $(TB_RTL) sim/tb/tb_top.sv $(abspath $(TB_HARNESS)) > $(TB_DIR)/build_cov.log 2>&1 \
		|| { tail -40 $(TB_DIR)/build_cov.log; echo "tb: verilator coverage build failed"; exit 1; }
	cp $(TB_DIR)/obj_cov/tb_sim_cov $@.new && mv $@.new $@

$(TB_DIR)/tb_sim_trace: $(TB_RTL) $(TB_PRIMITIVES) sim/tb/tb_top.sv $(TB_HARNESS) $(TB_HEADERS) $(TB_MODEL_LIB) $(TB_ENGINES_STAMP) | tb-check-inputs
	@mkdir -p $(TB_DIR)/obj_trace
	verilator $(TB_VERILATOR_FLAGS) --trace -Mdir $(TB_DIR)/obj_trace -o tb_sim_trace \
		$(TB_PRIMITIVES) $(TB_RTL) sim/tb/tb_top.sv $(abspath $(TB_HARNESS)) > $(TB_DIR)/build_trace.log 2>&1 \
		|| { tail -40 $(TB_DIR)/build_trace.log; echo "tb: verilator trace build failed"; exit 1; }
	cp $(TB_DIR)/obj_trace/tb_sim_trace $@.new && mv $@.new $@

tb-build-trace: $(TB_DIR)/tb_sim_trace

tb-build: $(TB_DIR)/tb_selftest $(TB_DIR)/tb_sim

tb-list: $(TB_DIR)/tb_sim
	$(TB_DIR)/tb_sim --list

# the listed misses of the set run too, and must still fail
tb-short: tb-selftest $(TB_DIR)/tb_sim
	$(TB_DIR)/tb_sim --list > $(TB_DIR)/list.txt
	$(TB_DIR)/tb_sim --jobs $(TB_JOBS) --timeout 900 --logs $(TB_DIR)/logs short > $(TB_DIR)/short.txt 2>&1; \
	  status=$$?; cat $(TB_DIR)/short.txt; echo "tb_sim exit status $$status"
	python3 sim/tb/check_run.py $(TB_DIR)/short.txt sim/tb/known_misses.txt $(TB_DIR)/list.txt short

# The credit tests and gap_records_waiting hold a lane's next job off every engine, which takes fewer
# engines than lanes, so they run on a four-engine build in a folder of its own.
TB_FEWER_ENGINES := 4

# the model library is made here first, so that the two makes never build it at once
tb-fewer: $(TB_MODEL_LIB)
	$(MAKE) --no-print-directory tb-fewer-run TB_ENGINES=$(TB_FEWER_ENGINES)

tb-fewer-run: $(TB_DIR)/tb_sim
	$(if $(filter 1 2 3 4 5 6 7,$(TB_ENGINES)),,$(error tb-fewer-run needs TB_ENGINES below 8))
	$(TB_DIR)/tb_sim --list > $(TB_DIR)/list.txt
	$(TB_DIR)/tb_sim --jobs $(TB_JOBS) --timeout 900 --logs $(TB_DIR)/logs fewer > $(TB_DIR)/fewer.txt 2>&1; \
	  status=$$?; cat $(TB_DIR)/fewer.txt; echo "tb_sim exit status $$status"
	python3 sim/tb/check_run.py $(TB_DIR)/fewer.txt sim/tb/known_misses.txt $(TB_DIR)/list.txt fewer

# all takes the fewer set only on a build with fewer engines than lanes
TB_COMMA := ,
TB_LONG_SETS := short$(TB_COMMA)long$(if $(filter 1 2 3 4 5 6 7,$(TB_ENGINES)),$(TB_COMMA)fewer)

# the line-rate tests draw their jobs from the generated corpus
tb-long: $(TB_DIR)/tb_sim corpus-gen
	$(TB_DIR)/tb_sim --list > $(TB_DIR)/list.txt
	$(TB_DIR)/tb_sim --long --jobs $(TB_JOBS) --timeout 7200 --logs $(TB_DIR)/logs-long --corpus $(BUILD)/corpus all \
	  > $(TB_DIR)/long.txt 2>&1; status=$$?; cat $(TB_DIR)/long.txt; echo "tb_sim exit status $$status"
	python3 sim/tb/check_run.py $(TB_DIR)/long.txt sim/tb/known_misses.txt $(TB_DIR)/list.txt $(TB_LONG_SETS)

tb-coverage: $(TB_DIR)/tb_sim_cov
	rm -rf $(TB_DIR)/coverage && mkdir -p $(TB_DIR)/coverage
	-$(TB_DIR)/tb_sim_cov --jobs $(TB_JOBS) --logs $(TB_DIR)/logs-cov --coverage $(TB_DIR)/coverage short
	verilator_coverage --write-info $(TB_DIR)/coverage/rtl.info $(TB_DIR)/coverage/*.dat
	verilator_coverage --annotate $(TB_DIR)/coverage/annotated --annotate-min 1 $(TB_DIR)/coverage/*.dat \
		| tee $(TB_DIR)/coverage/summary.txt
	python3 sim/tb/coverage_report.py $(TB_DIR)/coverage/rtl.info > $(TB_DIR)/coverage/report.txt; \
		status=$$?; cat $(TB_DIR)/coverage/report.txt; exit $$status

# four-state run of the whole card in Icarus, on the design as Yosys elaborates it, because Icarus
# does not read every construct of the RTL; the cells the RTL instantiates take the Yosys models
TB_XCHECK_DIR := $(TB_DIR)/xcheck
TB_XCHECK_RUN_US ?= 20

$(TB_XCHECK_DIR)/montero_top.v: $(TB_RTL) flow/sources.f $(FLOW_CELLS) $(TB_ENGINES_STAMP)
	@mkdir -p $(dir $@)
	yosys -q -l $(TB_XCHECK_DIR)/yosys.log -p "\
	  read_slang -v $(FLOW_CELLS) -f flow/sources.f --top montero_top $(if $(TB_ENGINES),-G ENGINES=$(TB_ENGINES)) \
	    -G LAZY_DEPTH=$(TB_LAZY_DEPTH); \
	  hierarchy -top montero_top; \
	  proc; \
	  flatten; \
	  opt_clean; \
	  write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# the DP16KD of cells_sim.v is a black box, so the four-state model of sim/ecp5 takes its place
$(TB_XCHECK_DIR)/cells_sim.v: $(FLOW_YOSYS)/ecp5/cells_sim.v
	@mkdir -p $(dir $@)
	sed '/^(\* blackbox \*)$$/{N;/\nmodule DP16KD(/{:skip;N;/\nendmodule/!bskip;d}}' $< > $@.tmp
	! grep -q 'DP16KD' $@.tmp
	mv $@.tmp $@

$(TB_XCHECK_DIR)/xcheck_top.vvp: $(TB_XCHECK_DIR)/montero_top.v $(TB_XCHECK_DIR)/cells_sim.v sim/tb/xcheck_top.v $(TB_PRIMITIVES)
	iverilog -g2012 -o $@ -s xcheck_top -DXCHECK_RUN_PS=$(TB_XCHECK_RUN_US)000000 -DXCHECK_LIMIT_PS=200000000 \
	  -DNO_INCLUDES -I$(FLOW_YOSYS)/ecp5 $(TB_PRIMITIVES) $(TB_XCHECK_DIR)/cells_sim.v \
	  $(FLOW_YOSYS)/simlib.v $< sim/tb/xcheck_top.v > $(TB_XCHECK_DIR)/iverilog.log 2>&1 \
	  || { cat $(TB_XCHECK_DIR)/iverilog.log; exit 1; }

.PHONY: tb-xcheck
tb-xcheck: $(TB_XCHECK_DIR)/xcheck_top.vvp
	vvp -n $< > $(TB_XCHECK_DIR)/run.log 2>&1; status=$$?; cat $(TB_XCHECK_DIR)/run.log; \
	  test $$status -eq 0 && grep -q '^xcheck_top: PASS' $(TB_XCHECK_DIR)/run.log
