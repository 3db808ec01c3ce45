include ../../../tools/tools.mk

ROOT := ../../..
BUILD := $(ROOT)/build/unit_control
VERILATOR ?= verilator
YOSYS ?= yosys
THREADS := 2

SIM_FLAGS := $(call SIM_THREADS,1,$(THREADS))
VERILATOR_FLAGS := --binary --timing -j $(THREADS) --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-INITIALDLY

MACROS := $(ROOT)/sim/fakeram_256x128.v $(ROOT)/sim/fakeram7_256x32.v
GATE := $(ROOT)/sim/ICGx2_ASAP7_75t_L.sv

WRAPPER_FILES := tb_wrappers.sv $(GATE) $(MACROS) \
  $(addprefix $(ROOT)/rtl/,l2t_sram_256x128.sv l2t_sram_256x32.sv l2t_sync.sv l2t_reset_sync.sv l2t_clock_gate.sv)
LEARN_FILES := tb_learn_engine.sv $(GATE) $(MACROS) \
  $(addprefix $(ROOT)/rtl/,l2t_learn_engine.sv l2t_hash.sv l2t_clock_gate.sv l2t_sram_256x128.sv l2t_sram_256x32.sv l2t_reset_sync.sv)
REGISTER_FILES := tb_register_port.sv $(GATE) \
  $(addprefix $(ROOT)/rtl/,l2t_reg_bridge.sv l2t_registers.sv l2t_sync.sv l2t_clock_gate.sv l2t_reset_sync.sv)
STREAM_FILES := tb_stream_tx.sv $(ROOT)/rtl/l2t_stream_tx.sv

LEARN_RUNS := outcomes commands aging random_1 random_2 random_3 throughput backpressure reset
REGISTER_RUNS := map command counters resets_1 resets_2
STREAM_RUNS := 1 2

SIM_LOGS := $(BUILD)/wrappers.log \
  $(addprefix $(BUILD)/learn_,$(addsuffix .log,$(LEARN_RUNS))) \
  $(addprefix $(BUILD)/register_,$(addsuffix .log,$(REGISTER_RUNS))) \
  $(addprefix $(BUILD)/stream_,$(addsuffix .log,$(STREAM_RUNS)))
VERILATOR_LOGS := $(addprefix $(BUILD)/verilator_learn_,$(addsuffix .log,$(LEARN_RUNS))) \
  $(addprefix $(BUILD)/verilator_register_,$(addsuffix .log,$(REGISTER_RUNS))) \
  $(addprefix $(BUILD)/verilator_stream_,$(addsuffix .log,$(STREAM_RUNS)))
LINT_MODULES := l2t_learn_engine l2t_stream_tx l2t_registers l2t_reg_bridge l2t_sram_256x128 l2t_sram_256x32 \
  l2t_clock_gate l2t_sync l2t_reset_sync

.PHONY: all sim verilator lint estimate clean FORCE
.DELETE_ON_ERROR:
.PRECIOUS: $(BUILD)/%.sum

all: lint sim verilator

sim: $(SIM_LOGS)
verilator: $(VERILATOR_LOGS)
lint: $(addprefix $(BUILD)/lint_,$(addsuffix .log,$(LINT_MODULES)))
estimate: $(BUILD)/estimate/learn_engine.log

# content stamps, so that a run is redone only when a source changes
$(BUILD)/%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(sort $(SOURCES_$*) Makefile) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

SOURCES_wrappers := $(WRAPPER_FILES)
SOURCES_learn := $(LEARN_FILES)
SOURCES_register := $(REGISTER_FILES)
SOURCES_stream := $(STREAM_FILES)
SOURCES_lint := $(addprefix $(ROOT)/rtl/,$(addsuffix .sv,$(LINT_MODULES)) l2t_hash.sv) $(MACROS) $(GATE) lint.vlt
SOURCES_estimate := $(LEARN_FILES)

# a run passes only on its own pass line, with no failure and a clean exit
define check_log
if grep -q "BENCH PASS" $@.tmp && ! grep -q "BENCH FAIL\|ERROR\|%Error\|Assertion failed" $@.tmp && [ $$status -eq 0 ]; \
then mv $@.tmp $@; echo "passed $(@F)"; else tail -20 $@.tmp; echo "FAILED: $@"; exit 1; fi
endef

$(BUILD)/wrappers.log: $(BUILD)/wrappers.sum
	@$(SIM) $(SIM_FLAGS) $(call SIM_TOP,tb_wrappers) $(WRAPPER_FILES) > $@.tmp 2>&1; status=$$?; $(check_log)

$(BUILD)/learn_random_%.log: $(BUILD)/learn.sum
	@$(SIM) $(SIM_FLAGS) $(call SIM_TOP,tb_learn_engine) $(LEARN_FILES) +test=random +seed=$* > $@.tmp 2>&1; status=$$?; $(check_log)

$(BUILD)/learn_%.log: $(BUILD)/learn.sum
	@$(SIM) $(SIM_FLAGS) $(call SIM_TOP,tb_learn_engine) $(LEARN_FILES) +test=$* +seed=1 > $@.tmp 2>&1; status=$$?; $(check_log)

$(BUILD)/register_resets_%.log: $(BUILD)/register.sum
	@$(SIM) $(SIM_FLAGS) $(call SIM_TOP,tb_register_port) $(REGISTER_FILES) +test=resets +seed=$* > $@.tmp 2>&1; status=$$?; $(check_log)

$(BUILD)/register_%.log: $(BUILD)/register.sum
	@$(SIM) $(SIM_FLAGS) $(call SIM_TOP,tb_register_port) $(REGISTER_FILES) +test=$* +seed=1 > $@.tmp 2>&1; status=$$?; $(check_log)

$(BUILD)/stream_%.log: $(BUILD)/stream.sum
	@$(SIM) $(SIM_FLAGS) $(call SIM_TOP,tb_stream_tx) $(STREAM_FILES) +seed=$* > $@.tmp 2>&1; status=$$?; $(check_log)

# the same benches built by Verilator, as sign-off runs the top bench
$(BUILD)/verilator/%/built: $(BUILD)/%.sum
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module tb_$(TOP_$*) -Mdir $(@D) $(abspath $(FILES_$*)) > $(@D)/build.log 2>&1
	touch $@

TOP_learn := learn_engine
TOP_register := register_port
TOP_stream := stream_tx
FILES_learn := $(LEARN_FILES)
FILES_register := $(REGISTER_FILES)
FILES_stream := $(STREAM_FILES)

$(BUILD)/verilator_learn_random_%.log: $(BUILD)/verilator/learn/built
	@$(<D)/Vtb_learn_engine +test=random +seed=$* > $@.tmp 2>&1; status=$$?; $(check_log)

$(BUILD)/verilator_learn_%.log: $(BUILD)/verilator/learn/built
	@$(<D)/Vtb_learn_engine +test=$* +seed=1 > $@.tmp 2>&1; status=$$?; $(check_log)

$(BUILD)/verilator_register_resets_%.log: $(BUILD)/verilator/register/built
	@$(<D)/Vtb_register_port +test=resets +seed=$* > $@.tmp 2>&1; status=$$?; $(check_log)

$(BUILD)/verilator_register_%.log: $(BUILD)/verilator/register/built
	@$(<D)/Vtb_register_port +test=$* +seed=1 > $@.tmp 2>&1; status=$$?; $(check_log)

$(BUILD)/verilator_stream_%.log: $(BUILD)/verilator/stream/built
	@$(<D)/Vtb_stream_tx +seed=$* > $@.tmp 2>&1; status=$$?; $(check_log)

# every module alone, with all warnings
$(BUILD)/lint_%.log: $(BUILD)/lint.sum
	$(VERILATOR) --lint-only -Wall --top-module $* lint.vlt -y $(ROOT)/rtl -y $(ROOT)/sim -y . \
	  $(ROOT)/rtl/$*.sv > $@.tmp 2>&1 && mv $@.tmp $@ || { cat $@.tmp; exit 1; }

# cell count of the learn engine in generic gates
$(BUILD)/estimate/learn_engine.log: $(BUILD)/estimate.sum
	@mkdir -p $(@D)
	$(YOSYS) -q -l $@.tmp -p "read_verilog -sv -lib $(GATE) $(MACROS); \
	  read_slang --extern-modules --top l2t_learn_engine $(filter $(ROOT)/rtl/%,$(LEARN_FILES)); \
	  synth -top l2t_learn_engine -flatten; stat" > /dev/null && mv $@.tmp $@
	@grep -A3 "cells$$" $@ | head -4

clean:
	rm -rf $(BUILD)
