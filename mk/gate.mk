GATE_ENGINES ?= 8
GATE_FAULT ?=
GATE_SYNTH_DIR := $(BUILD)/gate/e$(GATE_ENGINES)
GATE_DIR := $(GATE_SYNTH_DIR)$(if $(GATE_FAULT),-fault)
GATE_TEST := smoke
GATE_TIMEOUT ?= 7200
GATE_CELLS := $(GATE_DIR)/cells/cells_sim.v

# the eight-engine netlist is the flat one that the flow places; other counts get a synthesis of their own
ifeq ($(GATE_ENGINES),8)
GATE_SYNTH := $(FLOW_IMAGE)
else
GATE_SYNTH := $(GATE_SYNTH_DIR)/flow/$(FLOW_TOP)/synth.json

$(GATE_SYNTH): $(shell cat $(FLOW_SOURCES)) $(FLOW_SOURCES)
	$(MAKE) --no-print-directory flow-synth BUILD=$(GATE_SYNTH_DIR) FLOW_GENERICS="-G ENGINES=$(GATE_ENGINES)"
endif

.PHONY: gate-netlist gate-build gate-smoke gate-check-test

# GATE_FAULT holds the output of a LUT of the write data of engine 0's frame buffer at 1, so that a bit
# of every byte the framer writes is set
GATE_FAULT_CELL := t:LUT4 montero_top/engines?0?.engine.framer.a_data_LUT4_Z %i
GATE_FAULT_COMMANDS := select $(GATE_FAULT_CELL); select -assert-count 1 %; setparam -set INIT 16'hffff; select -clear;

# the flattened netlist as Verilog
$(GATE_DIR)/montero_top.v: $(GATE_SYNTH)
	@mkdir -p $(dir $@)
	yosys -q -l $(GATE_DIR)/netlist.log -p "read_json $<; $(if $(GATE_FAULT),$(GATE_FAULT_COMMANDS)) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

gate-netlist: $(GATE_DIR)/montero_top.v

# Yosys models of the cells in the netlist, copied at run time; the DP16KD of cells_sim.v is a black
# box, so sim/ecp5 models it, and the tristate pads are generic cells of simcells.v
$(GATE_CELLS): $(FLOW_YOSYS)/ecp5/cells_sim.v $(FLOW_YOSYS)/simcells.v
	@mkdir -p $(dir $@)
	cp $(FLOW_YOSYS)/ecp5/*.vh $(dir $@)
	sed '/^(\* blackbox \*)$$/{N;/\nmodule DP16KD(/{:skip;N;/\nendmodule/!bskip;d}}' $< > $@.tmp
	sed -n '/^module \\$$_TBUF_ /,/^endmodule/p' $(FLOW_YOSYS)/simcells.v >> $@.tmp
	! grep -q 'DP16KD' $@.tmp
	grep -q '_TBUF_' $@.tmp
	grep -q '^module LUT4(' $(dir $@)/common_sim.vh
	mv $@.tmp $@

# the harness and wrapper of sim/tb, unchanged, on the netlist; tb.mk is read after this file
GATE_PRIMITIVES := $(sort $(wildcard sim/ecp5/*.v))
GATE_HARNESS := $(filter-out sim/tb/selftest.cpp,$(sort $(wildcard sim/tb/*.cpp))) tests/cases/index_hits.cpp
GATE_HEADERS := $(sort $(wildcard sim/tb/*.hpp)) tests/cases/index_hits.hpp
GATE_MODEL_LIB := $(BUILD)/model/libmbrmodel.a
GATE_SOURCES := $(GATE_PRIMITIVES) $(GATE_CELLS) $(GATE_DIR)/montero_top.v sim/tb/tb_top.sv

# the netlists give 151 MB (one engine) and 304 MB (eight) of C++, so the code that runs once at
# start-up is compiled without optimization and the rest at -O1 to keep the build within minutes
GATE_JOBS ?= 3
GATE_THREADS ?= 4
GATE_VERILATOR_FLAGS := --cc --exe --build --timing --timescale 1ps/1ps --top-module tb_top +define+TB_NETLIST \
	$(if $(GATE_THREADS),--threads $(GATE_THREADS)) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-SPECIFYIGN -j $(GATE_JOBS) -O3 --x-assign fast --x-initial fast \
	-DNO_INCLUDES -I$(GATE_DIR)/cells -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
	-CFLAGS "-std=c++17 -I$(CURDIR)/model -I$(CURDIR)/sim/tb -I$(CURDIR)/tests/cases" -LDFLAGS "$(abspath $(GATE_MODEL_LIB))"

$(GATE_DIR)/tb_sim: $(GATE_SOURCES) $(GATE_HARNESS) $(GATE_HEADERS) $(GATE_MODEL_LIB)
	@mkdir -p $(GATE_DIR)/obj
	verilator $(GATE_VERILATOR_FLAGS) -Mdir $(GATE_DIR)/obj -o tb_sim $(GATE_SOURCES) $(abspath $(GATE_HARNESS)) \
		> $(GATE_DIR)/build.log 2>&1 \
		|| { tail -40 $(GATE_DIR)/build.log; echo "gate: verilator build failed, see $(GATE_DIR)/build.log"; exit 1; }
	cp $(GATE_DIR)/obj/tb_sim $@.new && mv $@.new $@

gate-build: $(GATE_DIR)/tb_sim

# a pass needs the test's own line, a clean exit and the engine count of the netlist at the register map
gate-smoke: $(GATE_DIR)/tb_sim
	rm -rf $(GATE_DIR)/logs
	$(GATE_DIR)/tb_sim --jobs 1 --timeout $(GATE_TIMEOUT) --logs $(GATE_DIR)/logs $(GATE_TEST) > $(GATE_DIR)/smoke.txt 2>&1; \
	  status=$$?; cat $(GATE_DIR)/smoke.txt; grep -h 'ready after\|failed after' $(GATE_DIR)/logs/boot-*.log; \
	  echo "tb_sim exit status $$status"; \
	  test $$status -eq 0 && grep -q '^PASS $(GATE_TEST) ' $(GATE_DIR)/smoke.txt && grep -qx '1 passed, 0 failed' $(GATE_DIR)/smoke.txt \
	  && grep -qx '  $(GATE_ENGINES) engines' $(GATE_DIR)/logs/boot-dictionary.log

# the smoke test must fail on a netlist with one LUT changed
gate-check-test:
	$(MAKE) --no-print-directory gate-build GATE_FAULT=1
	! $(MAKE) --no-print-directory gate-smoke GATE_FAULT=1
	grep '^FAIL smoke' $(BUILD)/gate/e$(GATE_ENGINES)-fault/smoke.txt
