include ../../../tools/tools.mk

ROOT      := $(abspath ../../..)
HERE      := $(ROOT)/tests/unit/datapath
BUILD     ?= $(ROOT)/build/unit_datapath
PYTHON    ?= python3
VERILATOR ?= verilator
CPUS      ?= 0-1
TASKSET   := taskset -c $(CPUS)

# the design as design.json lists it, the macro models and a model of the clock gate cell
RTL       := $(addprefix $(ROOT)/,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))"))
MODELS    := $(ROOT)/sim/fakeram_256x128.v $(ROOT)/sim/fakeram7_256x32.v $(ROOT)/sim/ICGx2_ASAP7_75t_L.sv
TOP_FILES := $(MODELS) $(RTL)
MERGE_FILES := $(ROOT)/sim/ICGx2_ASAP7_75t_L.sv $(ROOT)/rtl/l2t_clock_gate.sv $(ROOT)/rtl/l2t_update_merge.sv
LINT_WAIVERS := $(ROOT)/tests/unit/control/lint.vlt

VERILATOR_BUILD := --binary --assert -j 2 --build-jobs 2 -Wno-fatal

.PHONY: all sim verilate lint clean
.DELETE_ON_ERROR:

all: lint sim verilate

DEPTHS    := 3 5 6

sim: $(BUILD)/tb_update_merge.sim.pass $(BUILD)/tb_datapath.sim.pass $(DEPTHS:%=$(BUILD)/tb_datapath_depth%.sim.pass)
verilate: $(BUILD)/tb_update_merge.verilator.pass $(BUILD)/tb_datapath.verilator.pass
lint: $(BUILD)/lint.pass

$(BUILD):
	mkdir -p $@

# simulator, four states
$(BUILD)/tb_update_merge.sim.pass: tb_update_merge.sv $(MERGE_FILES) | $(BUILD)
	cd $(BUILD) && $(TASKSET) $(SIM) $(MERGE_FILES) $(HERE)/tb_update_merge.sv > tb_update_merge.sim.log 2>&1
	grep -q '^PASS tb_update_merge' $(BUILD)/tb_update_merge.sim.log
	touch $@

$(BUILD)/tb_datapath.sim.pass: tb_datapath.sv $(TOP_FILES) | $(BUILD)
	cd $(BUILD) && $(TASKSET) $(SIM) $(TOP_FILES) $(HERE)/tb_datapath.sv > tb_datapath.sim.log 2>&1
	grep -q '^PASS tb_datapath' $(BUILD)/tb_datapath.sim.log
	touch $@

# the datapath bench at the other ends of the queue depth range
$(BUILD)/tb_datapath_depth%.sim.pass: tb_datapath_depth%.sv tb_datapath.sv $(TOP_FILES) | $(BUILD)
	cd $(BUILD) && $(TASKSET) $(SIM) $(TOP_FILES) $(HERE)/tb_datapath.sv $(HERE)/tb_datapath_depth$*.sv \
	  > tb_datapath_depth$*.sim.log 2>&1
	grep -q '^PASS tb_datapath' $(BUILD)/tb_datapath_depth$*.sim.log
	touch $@

# the same benches in Verilator, which runs the top-level testbench at sign-off
$(BUILD)/tb_update_merge.verilator.pass: tb_update_merge.sv $(MERGE_FILES) | $(BUILD)
	$(TASKSET) $(VERILATOR) $(VERILATOR_BUILD) --top-module tb_update_merge --Mdir $(BUILD)/tb_update_merge.obj \
	  $(MERGE_FILES) $(HERE)/tb_update_merge.sv > $(BUILD)/tb_update_merge.build.log 2>&1
	$(TASKSET) $(BUILD)/tb_update_merge.obj/Vtb_update_merge > $(BUILD)/tb_update_merge.verilator.log 2>&1
	grep -q '^PASS tb_update_merge' $(BUILD)/tb_update_merge.verilator.log
	touch $@

$(BUILD)/tb_datapath.verilator.pass: tb_datapath.sv $(TOP_FILES) | $(BUILD)
	$(TASKSET) $(VERILATOR) $(VERILATOR_BUILD) --top-module tb_datapath --Mdir $(BUILD)/tb_datapath.obj \
	  $(TOP_FILES) $(HERE)/tb_datapath.sv > $(BUILD)/tb_datapath.build.log 2>&1
	$(TASKSET) $(BUILD)/tb_datapath.obj/Vtb_datapath > $(BUILD)/tb_datapath.verilator.log 2>&1
	grep -q '^PASS tb_datapath' $(BUILD)/tb_datapath.verilator.log
	touch $@

# lint of the whole top, every warning on
$(BUILD)/lint.pass: $(RTL) $(MODELS) $(LINT_WAIVERS) | $(BUILD)
	$(TASKSET) $(VERILATOR) --lint-only -Wall --top-module arles_l2t $(LINT_WAIVERS) $(TOP_FILES) > $(BUILD)/lint.log 2>&1
	touch $@

clean:
	rm -rf $(BUILD)
