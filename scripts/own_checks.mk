OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(origin SIM_GATE),undefined)
include $(OWN_ROOT)/tools/tools.mk
endif

PYTHON ?= python3
PYTHON_EXE ?= python3
NETLIST ?= build/flow/dplace/arles_l2t.v
NETLIST_PATH := $(abspath $(NETLIST))
NETLIST_NAME ?= $(notdir $(patsubst %/,%,$(dir $(NETLIST_PATH))))
OWN_BUILD := $(OWN_ROOT)/build/owncheck
OWN_THREADS ?= 2
OWN_SEED ?= 1
OWN_TIMEOUT ?= 600
MACRO_MODELS := $(OWN_ROOT)/sim/fakeram_256x128.v $(OWN_ROOT)/sim/fakeram7_256x32.v

SCAN := $(OWN_ROOT)/scripts/scan
FOUR := $(OWN_ROOT)/scripts/fourstate
SCAN_DIR := $(OWN_BUILD)/scan_shift/$(NETLIST_NAME)
FOUR_DIR := $(OWN_BUILD)/four_state/$(NETLIST_NAME)
SCAN_SOURCES := $(addprefix $(SCAN)/,netlist.py kit_cells.py trace_chains.py scan_shift_tb.sv)
FOUR_SOURCES := $(SCAN)/kit_cells.py $(FOUR)/four_state_tb.sv

# a chain table given here replaces the traced one in the shift run
SCAN_TABLE ?=
FOUR_PLUSARGS ?=

.PHONY: scan-shift scan-shift-bad four-state four-state-bad

# rerun on a change of content, not of file dates
ifneq ($(filter scan-shift% four-state%,$(MAKECMDGOALS)),)
stamp = $(shell mkdir -p $(1) && { cat $(NETLIST_PATH) $(2) $(MACRO_MODELS) 2>&1; echo '$(SIM_GATE) $(3)'; } | \
          sha256sum > $(1)/inputs.sha.new && (cmp -s $(1)/inputs.sha.new $(1)/inputs.sha || mv $(1)/inputs.sha.new $(1)/inputs.sha))
$(call stamp,$(SCAN_DIR),$(SCAN_SOURCES) $(SCAN_TABLE),$(SCAN_TABLE) $(OWN_SEED))
$(call stamp,$(FOUR_DIR),$(FOUR_SOURCES),$(FOUR_PLUSARGS) $(OWN_SEED))
endif

# scan shift through every chain
$(SCAN_DIR)/pass: $(SCAN_DIR)/inputs.sha
	@rm -f $@
	@test -f $(NETLIST_PATH) || { echo "scan-shift: netlist $(NETLIST_PATH) not found"; exit 1; }
	@$(PYTHON) $(SCAN)/kit_cells.py --netlist $(NETLIST_PATH) --out $(SCAN_DIR)/cells.v > $(SCAN_DIR)/cells.log 2>&1 || \
	  { cat $(SCAN_DIR)/cells.log; exit 1; }
	@traced=0; $(PYTHON) $(SCAN)/trace_chains.py --netlist $(NETLIST_PATH) --models $(SCAN_DIR)/cells.v $(MACRO_MODELS) \
	  --table $(SCAN_DIR)/scan_chains_pkg.sv --report $(SCAN_DIR)/trace.txt > $(SCAN_DIR)/trace.log 2>&1 || traced=1; \
	  grep -vE '^ *[0-9]+ +[0-9]+ |^(netlist|scan flip|chain +length|scan_en|spare .* taps chain)' $(SCAN_DIR)/trace.log; \
	  table=$(or $(SCAN_TABLE),$(SCAN_DIR)/scan_chains_pkg.sv); shifted=1; \
	  if [ -f $$table ]; then \
	    timeout $(OWN_TIMEOUT) $(SIM_GATE) $(call SIM_GATE_OPTIONS,scan_shift_tb,$(OWN_SEED),$(OWN_THREADS)) \
	      $(SCAN_DIR)/cells.v $(MACRO_MODELS) $(NETLIST_PATH) $$table $(SCAN)/scan_shift_tb.sv > $(SCAN_DIR)/shift.log 2>&1; \
	    shifted=$$?; grep -E '^(chain|MISMATCH|SCAN|ERROR)' $(SCAN_DIR)/shift.log | grep -v 'mismatches 0$$'; \
	    grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log || shifted=1; \
	  else echo "no chain table, so the shift was not simulated"; fi; \
	  if [ $$traced = 0 ] && [ $$shifted = 0 ]; then touch $@; echo "scan-shift PASS on $(NETLIST_PATH)"; \
	  else echo "scan-shift FAIL on $(NETLIST_PATH) (trace $$traced, shift $$shifted)"; exit 1; fi

scan-shift: $(SCAN_DIR)/pass
	@grep -E '^scan flip|^ *chain +length|^ *[0-9]+ +[0-9]+ |^scan_en|^spare .* is link' $(SCAN_DIR)/trace.txt | head -24
	@grep -E '^SCAN' $(SCAN_DIR)/shift.log

# each fault must fail the check; skip also runs the shift with the good netlist's table
# SCAN_FAULTS=unthread, on the netlist of an ECO that threaded a spare flop into its chain, puts the
# link after the spare back on the spare's tap
SCAN_FAULTS := link enable clock skip

scan-shift-bad: $(SCAN_DIR)/pass
	@failed=0; for fault in $(SCAN_FAULTS); do \
	  dir=$(OWN_BUILD)/bad/scan_$$fault; mkdir -p $$dir; \
	  $(PYTHON) $(SCAN)/break_netlist.py --netlist $(NETLIST_PATH) --models $(SCAN_DIR)/cells.v $(MACRO_MODELS) \
	    --fault $$fault --out $$dir/arles_l2t.v > $$dir/fault.txt 2>&1 || { cat $$dir/fault.txt; failed=1; continue; }; \
	  table=; [ $$fault = skip ] && table=$(SCAN_DIR)/scan_chains_pkg.sv; \
	  if $(MAKE) --no-print-directory -f $(OWN_ROOT)/scripts/own_checks.mk scan-shift NETLIST=$$dir/arles_l2t.v \
	       NETLIST_NAME=bad_$$fault SCAN_TABLE=$$table > $$dir/check.log 2>&1; then \
	    echo "NOT CAUGHT $$(cat $$dir/fault.txt)"; failed=1; \
	  else echo "caught $$(cat $$dir/fault.txt)"; grep -E 'FAULT|MISMATCH|FAIL' $$dir/check.log | head -4 | sed 's/^/    /'; fi; \
	done; exit $$failed

# four-state run from an unknown start through both resets and a little traffic
$(FOUR_DIR)/pass: $(FOUR_DIR)/inputs.sha
	@rm -f $@
	@test -f $(NETLIST_PATH) || { echo "four-state: netlist $(NETLIST_PATH) not found"; exit 1; }
	@$(PYTHON) $(SCAN)/kit_cells.py --netlist $(NETLIST_PATH) --out $(FOUR_DIR)/cells.v > $(FOUR_DIR)/cells.log 2>&1 || \
	  { cat $(FOUR_DIR)/cells.log; exit 1; }
	@timeout $(OWN_TIMEOUT) $(SIM_GATE) $(call SIM_GATE_OPTIONS,four_state_tb,$(OWN_SEED),$(OWN_THREADS)) \
	  $(FOUR_DIR)/cells.v $(MACRO_MODELS) $(NETLIST_PATH) $(FOUR)/four_state_tb.sv $(FOUR_PLUSARGS) \
	  > $(FOUR_DIR)/run.log 2>&1; status=$$?; \
	  grep -E '^(FAULT|checked|FOUR|ERROR)' $(FOUR_DIR)/run.log | head -16; \
	  if [ $$status = 0 ] && grep -q '^FOUR STATE PASS' $(FOUR_DIR)/run.log; then touch $@; echo "four-state PASS on $(NETLIST_PATH)"; \
	  else echo "four-state FAIL on $(NETLIST_PATH)"; exit 1; fi

four-state: $(FOUR_DIR)/pass
	@grep -E '^(checked|FOUR)' $(FOUR_DIR)/run.log

# a register without its reset, and a stimulus that never asserts reset
four-state-bad: $(FOUR_DIR)/pass
	@failed=0; dir=$(OWN_BUILD)/bad/four_unreset; mkdir -p $$dir; \
	if $(PYTHON) $(FOUR)/break_netlist.py --netlist $(NETLIST_PATH) --models $(FOUR_DIR)/cells.v $(MACRO_MODELS) \
	     --out $$dir/arles_l2t.v > $$dir/fault.txt 2>&1; then \
	  if $(MAKE) --no-print-directory -f $(OWN_ROOT)/scripts/own_checks.mk four-state NETLIST=$$dir/arles_l2t.v \
	       NETLIST_NAME=bad_unreset > $$dir/check.log 2>&1; then echo "NOT CAUGHT $$(cat $$dir/fault.txt)"; failed=1; \
	  else echo "caught $$(cat $$dir/fault.txt)"; grep -E 'FAULT|FAIL' $$dir/check.log | head -4 | sed 's/^/    /'; fi; \
	else cat $$dir/fault.txt; failed=1; fi; \
	dir=$(OWN_BUILD)/bad/four_noreset; mkdir -p $$dir; \
	if $(MAKE) --no-print-directory -f $(OWN_ROOT)/scripts/own_checks.mk four-state NETLIST=$(NETLIST_PATH) \
	     NETLIST_NAME=bad_noreset FOUR_PLUSARGS=+skip_reset > $$dir/check.log 2>&1; then \
	  echo "NOT CAUGHT a stimulus without reset"; failed=1; \
	else echo "caught a stimulus without reset"; grep -E 'FAULT|FAIL' $$dir/check.log | head -4 | sed 's/^/    /'; fi; \
	exit $$failed

# worst setup and hold of each port group, one session per corner and mode
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
FLOW_BUILD ?= $(OWN_ROOT)/build/flow
PORT_STAGE ?= $(FLOW_BUILD)/eco
OUT_DIR ?= $(PORT_STAGE)/reports
PORT_FUNC_SDC ?= $(OWN_ROOT)/constraints/func.sdc
PORT_SHIFT_SDC ?= $(OWN_ROOT)/constraints/shift.sdc
PORT_CORNERS := slow fast

.PHONY: port-slack port-slack-bad cell-kinds cell-kinds-bad
port-slack port-slack-bad: THREADS = $(OWN_THREADS)

port-slack:
	@for file in arles_l2t.odb arles_l2t.spef; do \
	  test -f $(PORT_STAGE)/$$file || { echo "port-slack: $(PORT_STAGE)/$$file not found"; exit 1; }; done
	@mkdir -p $(OUT_DIR)
	@failed=0; start=1; rm -f $(OUT_DIR)/port_slack.txt; for corner in $(PORT_CORNERS); do for mode in func shift; do \
	  name=port_slack_$${corner}_$$mode; rm -f $(OUT_DIR)/$$name.txt; \
	  cd $(OWN_ROOT) && FLOW_DIR=$(OWN_ROOT)/flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) STAGE_DIR=$(PORT_STAGE) \
	    CORNER=$$corner MODES=$$mode FUNC_SDC=$(PORT_FUNC_SDC) SHIFT_SDC=$(PORT_SHIFT_SDC) \
	    OUT_FILE=$(OUT_DIR)/$$name.txt \
	    $(PNR_RUN) $(OWN_ROOT)/scripts/port_slack.tcl > $(OUT_DIR)/$$name.log 2>&1 || failed=1; \
	  if [ -f $(OUT_DIR)/$$name.txt ]; then \
	    tail -n +$$start $(OUT_DIR)/$$name.txt >> $(OUT_DIR)/port_slack.txt; start=2; \
	  else echo "ERROR $$corner $$mode: no table, see $(OUT_DIR)/$$name.log" >> $(OUT_DIR)/port_slack.txt; \
	    tail -n 5 $(OUT_DIR)/$$name.log; fi; \
	done; done; cat $(OUT_DIR)/port_slack.txt; \
	if [ $$failed = 0 ]; then echo "port-slack PASS on $(PORT_STAGE)"; else echo "port-slack FAIL on $(PORT_STAGE)"; exit 1; fi

# a group without input delays, and one port without any, must each fail the report
port-slack-bad:
	@failed=0; dir=$(OUT_DIR)/bad; mkdir -p $$dir; \
	grep -v '_delay .*\$$lookup_inputs$$' $(PORT_FUNC_SDC) > $$dir/no_lookup_inputs.sdc; \
	sed 's/ stream_out_ready}\]/}]/' $(PORT_FUNC_SDC) > $$dir/no_stream_out_ready.sdc; \
	for fault in no_lookup_inputs no_stream_out_ready; do \
	  if cmp -s $(PORT_FUNC_SDC) $$dir/$$fault.sdc; then echo "$$fault: the constraints did not change"; failed=1; continue; fi; \
	  if $(MAKE) --no-print-directory -f $(OWN_ROOT)/scripts/own_checks.mk port-slack PORT_FUNC_SDC=$$dir/$$fault.sdc \
	       OUT_DIR=$$dir/$$fault > $$dir/$$fault.log 2>&1; then echo "NOT CAUGHT $$fault"; failed=1; \
	  else echo "caught $$fault"; grep -E '^ERROR|untimed' $$dir/$$fault.log | head -4 | sed 's/^/    /'; fi; \
	done; exit $$failed

# recovery and removal of the core reset's release at the synchronizer, one timer run per corner and mode
RESET_CORNERS := slow typical fast
RESET_FLOW_ENV = FLOW_DIR=$(OWN_ROOT)/flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) STAGE_DIR=$(PORT_STAGE) \
	RESET_PORT=core_rst_n RESET_FLOPS='u_core_reset.*' CLEAR_PIN=RESETN

.PHONY: reset-slack reset-slack-bad
reset-slack reset-slack-bad: THREADS = $(OWN_THREADS)

reset-slack:
	@for file in arles_l2t.odb arles_l2t.spef; do \
	  test -f $(PORT_STAGE)/$$file || { echo "reset-slack: $(PORT_STAGE)/$$file not found"; exit 1; }; done
	@mkdir -p $(OUT_DIR)
	@failed=0; start=1; rm -f $(OUT_DIR)/reset_slack.txt; for mode in func shift; do for corner in $(RESET_CORNERS); do \
	  name=reset_slack_$${corner}_$$mode; rm -f $(OUT_DIR)/$$name.txt; \
	  sdc=$(PORT_FUNC_SDC); [ $$mode = shift ] && sdc=$(PORT_SHIFT_SDC); \
	  cd $(OWN_ROOT) && $(RESET_FLOW_ENV) CORNER=$$corner MODE=$$mode SDC_FILE=$$sdc OUT_FILE=$(OUT_DIR)/$$name.txt \
	    $(PNR_RUN) $(OWN_ROOT)/scripts/reset_slack.tcl > $(OUT_DIR)/$$name.log 2>&1 || failed=1; \
	  if [ -f $(OUT_DIR)/$$name.txt ]; then \
	    tail -n +$$start $(OUT_DIR)/$$name.txt >> $(OUT_DIR)/reset_slack.txt; start=2; \
	  else echo "ERROR $$corner $$mode: no table, see $(OUT_DIR)/$$name.log" >> $(OUT_DIR)/reset_slack.txt; \
	    tail -n 5 $(OUT_DIR)/$$name.log; fi; \
	done; done; cat $(OUT_DIR)/reset_slack.txt; \
	if [ $$failed = 0 ]; then echo "reset-slack PASS on $(PORT_STAGE)"; else echo "reset-slack FAIL on $(PORT_STAGE)"; exit 1; fi

# the release cut from hold checks, as a bound alone would leave it, must fail the report
reset-slack-bad:
	@dir=$(OUT_DIR)/bad; mkdir -p $$dir; \
	sed 's/^set_input_delay .* -min .*\[get_ports core_rst_n\]$$/set_false_path -hold -from [get_ports core_rst_n]/' \
	  $(PORT_FUNC_SDC) > $$dir/no_removal.sdc; \
	if cmp -s $(PORT_FUNC_SDC) $$dir/no_removal.sdc; then echo "no_removal: the constraints did not change"; exit 1; fi; \
	if $(MAKE) --no-print-directory -f $(OWN_ROOT)/scripts/own_checks.mk reset-slack PORT_FUNC_SDC=$$dir/no_removal.sdc \
	     RESET_CORNERS=fast OUT_DIR=$$dir/no_removal > $$dir/no_removal.log 2>&1; then echo "NOT CAUGHT no_removal"; exit 1; \
	else echo "caught no_removal"; grep -E '^ERROR' $$dir/no_removal.log | head -4 | sed 's/^/    /'; fi

# cells of each stage by kind, and the hold buffers of the last stage by endpoint
KINDS_STAGES ?= dplace cts route eco
KINDS_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
KINDS_NETLISTS = $(foreach stage,$(KINDS_STAGES),--netlist $(stage)=$(FLOW_BUILD)/$(stage)/arles_l2t.v)

cell-kinds:
	@mkdir -p $(OUT_DIR)
	@$(PYTHON) $(OWN_ROOT)/scripts/cell_kinds.py $(KINDS_NETLISTS) $(addprefix --lef ,$(KINDS_LEFS)) \
	  --jobs $(OWN_THREADS) --out $(OUT_DIR)

# an instance with positional pins, and one of a cell the libraries lack, must each stop the count
cell-kinds-bad:
	@failed=0; dir=$(OUT_DIR)/bad; mkdir -p $$dir; last=$(lastword $(KINDS_STAGES)); \
	for fault in positional unknown_cell; do \
	  mkdir -p $$dir/$$fault/$$last; \
	  case $$fault in \
	    positional) line=' BUFx2_ASAP7_75t_L spare_buffer (_00001_, _00002_);' ;; \
	    unknown_cell) line=' BUFx2_ASAP7_75t_Q spare_buffer (.A(_00001_), .Y(_00002_));' ;; \
	  esac; \
	  sed "s/^endmodule/$$line\nendmodule/" $(FLOW_BUILD)/$$last/arles_l2t.v > $$dir/$$fault/$$last/arles_l2t.v; \
	  if cmp -s $(FLOW_BUILD)/$$last/arles_l2t.v $$dir/$$fault/$$last/arles_l2t.v; then \
	    echo "$$fault: the netlist did not change"; failed=1; continue; fi; \
	  for stage in $(filter-out $(lastword $(KINDS_STAGES)),$(KINDS_STAGES)); do \
	    ln -sfn $(FLOW_BUILD)/$$stage $$dir/$$fault/$$stage; done; \
	  if $(MAKE) --no-print-directory -f $(OWN_ROOT)/scripts/own_checks.mk cell-kinds FLOW_BUILD=$$dir/$$fault \
	       OUT_DIR=$$dir/$$fault/reports > $$dir/$$fault.log 2>&1; then echo "NOT CAUGHT $$fault"; failed=1; \
	  else echo "caught $$fault"; grep 'cell kinds:' $$dir/$$fault.log | sed 's/^/    /'; fi; \
	done; exit $$failed

# clock insertion, skew, macro offset and clock slews at every corner and mode, one session each
CLOCK_STAGE ?= $(PORT_STAGE)
CLOCK_OUT_DIR = $(if $(filter command line environment,$(origin OUT_DIR)),$(OUT_DIR),$(CLOCK_STAGE)/reports)
CLOCK_FUNC_SDC ?= $(PORT_FUNC_SDC)
CLOCK_SHIFT_SDC ?= $(PORT_SHIFT_SDC)
CLOCK_CORNERS ?= slow typical fast
CLOCK_MODES ?= func shift
CLOCK_FAULT ?=
# sign-off's limit on clock-pin slew at the typical corner, held here for every net of the clock network
CLOCK_SLEW_LIMIT ?= 60

.PHONY: clock-figures clock-figures-bad
clock-figures clock-figures-bad: THREADS = $(OWN_THREADS)

# A session reads one mode only, because a second SDC read on top of the first keeps whatever the
# second does not define anew, such as a clock that it lacks.
clock-figures:
	@for file in arles_l2t.odb arles_l2t.spef; do \
	  test -f $(CLOCK_STAGE)/$$file || { echo "clock-figures: $(CLOCK_STAGE)/$$file not found"; exit 1; }; done
	@mkdir -p $(CLOCK_OUT_DIR)
	@failed=0; start=1; table=$(CLOCK_OUT_DIR)/clock_figures.txt; nets=$(CLOCK_OUT_DIR)/clock_net_slews.txt; rm -f $$table $$nets; \
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  name=clock_figures_$${corner}_$$mode; rm -f $(CLOCK_OUT_DIR)/$$name.txt; \
	  cd $(OWN_ROOT) && FLOW_DIR=$(OWN_ROOT)/flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) STAGE_DIR=$(CLOCK_STAGE) \
	    CORNER=$$corner MODES=$$mode FUNC_SDC=$(CLOCK_FUNC_SDC) SHIFT_SDC=$(CLOCK_SHIFT_SDC) \
	    OUT_FILE=$(CLOCK_OUT_DIR)/$$name.txt NET_FILE=$(CLOCK_OUT_DIR)/$$name.nets.txt CLOCK_FAULT=$(CLOCK_FAULT) \
	    CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) \
	    timeout $(OWN_TIMEOUT) $(PNR_RUN) $(OWN_ROOT)/scripts/clock_figures.tcl > $(CLOCK_OUT_DIR)/$$name.log 2>&1 || failed=1; \
	  if [ -f $(CLOCK_OUT_DIR)/$$name.txt ]; then \
	    tail -n +$$start $(CLOCK_OUT_DIR)/$$name.txt >> $$table; \
	    if [ -f $(CLOCK_OUT_DIR)/$$name.nets.txt ]; then tail -n +$$start $(CLOCK_OUT_DIR)/$$name.nets.txt >> $$nets; fi; start=2; \
	  else echo "ERROR $$corner $$mode: no table, see $(CLOCK_OUT_DIR)/$$name.log" >> $$table; \
	    tail -n 5 $(CLOCK_OUT_DIR)/$$name.log; fi; \
	done; done; cat $$table; \
	if [ $$failed = 0 ]; then echo "clock-figures PASS on $(CLOCK_STAGE)"; else echo "clock-figures FAIL on $(CLOCK_STAGE)"; exit 1; fi

# each fault must fail the report: a stage without its parasitics or with them cut short, a mode
# without core_clk, one with no clock but core_clk, core_clk as a virtual clock, a derate on no
# cell, an AND gate in a branch of the core_clk tree, and a weak leaf buffer whose net breaks the
# slew limit at the typical corner
CLOCK_BAD_FAULTS := no_spef short_spef no_core_clk only_core_clk virtual_core_clk unmatched_cells logic_in_tree slow_clock_net

clock-figures-bad:
	@failed=0; dir=$(CLOCK_OUT_DIR)/bad; mkdir -p $$dir; \
	for fault in $(CLOCK_BAD_FAULTS); do \
	  stage=$(CLOCK_STAGE); func_sdc=$(CLOCK_FUNC_SDC); shift_sdc=$(CLOCK_SHIFT_SDC); injected=; corners=slow; mkdir -p $$dir/$$fault; \
	  case $$fault in \
	    no_spef) stage=$$dir/$$fault/stage; mkdir -p $$stage; ln -sfn $(CLOCK_STAGE)/arles_l2t.odb $$stage/arles_l2t.odb ;; \
	    short_spef) stage=$$dir/$$fault/stage; mkdir -p $$stage; ln -sfn $(CLOCK_STAGE)/arles_l2t.odb $$stage/arles_l2t.odb; \
	      awk '{ print } /^\*END/ && ++ends == 2000 { exit }' $(CLOCK_STAGE)/arles_l2t.spef > $$stage/arles_l2t.spef ;; \
	    no_core_clk) shift_sdc=$$dir/$$fault/shift.sdc; grep -v '^create_clock -name core_clk ' $(CLOCK_SHIFT_SDC) > $$shift_sdc ;; \
	    only_core_clk) func_sdc=$$dir/$$fault/func.sdc; sed -n '1,/^create_clock -name core_clk /p' $(CLOCK_FUNC_SDC) > $$func_sdc ;; \
	    virtual_core_clk) func_sdc=$$dir/$$fault/func.sdc; sed 's/^\(create_clock -name core_clk -period [^ ]*\) .*/\1/' $(CLOCK_FUNC_SDC) > $$func_sdc ;; \
	    unmatched_cells) func_sdc=$$dir/$$fault/func.sdc; sed 's|get_lib_cells {[^}]*}|get_lib_cells */fakeram_missing|' $(CLOCK_FUNC_SDC) > $$func_sdc ;; \
	    logic_in_tree) injected=$$fault ;; \
	    slow_clock_net) injected=$$fault; corners=typical ;; \
	  esac; \
	  if cmp -s $(CLOCK_FUNC_SDC) $$func_sdc && cmp -s $(CLOCK_SHIFT_SDC) $$shift_sdc && [ $$stage = $(CLOCK_STAGE) ] && [ -z "$$injected" ]; then \
	    echo "$$fault: the inputs did not change"; failed=1; continue; fi; \
	  if $(MAKE) --no-print-directory -f $(OWN_ROOT)/scripts/own_checks.mk clock-figures CLOCK_STAGE=$$stage \
	       CLOCK_FUNC_SDC=$$func_sdc CLOCK_SHIFT_SDC=$$shift_sdc CLOCK_CORNERS=$$corners CLOCK_FAULT=$$injected OUT_DIR=$$dir/$$fault > $$dir/$$fault.log 2>&1; then \
	    echo "NOT CAUGHT $$fault"; failed=1; \
	  else echo "caught $$fault"; grep -E '^ERROR|not found' $$dir/$$fault.log | head -4 | sed 's/^/    /'; fi; \
	done; exit $$failed

# static drop with the bump array moved by half a pitch along x and along y
SIGNOFF ?= signoff
IR_CONFIG ?= signoff/arles_l2t.toml
# the shared settings that hold the feed points, which the grade's configuration includes
IR_COMMON ?= signoff/arles_l2t.common.toml
IR_BUILD ?= build/flow
IR_SHIFT_DIR ?= $(OWN_ROOT)/build/irshift
IR_SHIFT_UM ?= 25
IR_JOBS ?= 4
IR_TIMEOUT ?= 3600

.PHONY: ir-shifted

# The shifted feed points go into copies of the sign-off configuration, so the committed lists stay
# those of the centred array.
ir-shifted:
	@test -f $(OWN_ROOT)/$(IR_BUILD)/final/arles_l2t.def || { echo "ir-shifted: $(IR_BUILD)/final/arles_l2t.def not found"; exit 1; }
	@failed=0; for axis in x y; do \
	  dir=$(IR_SHIFT_DIR)/shift_$$axis; config=$$dir/arles_l2t_shift_$$axis.toml; common=$$dir/common_shift_$$axis.toml; \
	  mkdir -p $$dir; rm -f $$config $$common; \
	  if ! $(PYTHON) $(OWN_ROOT)/scripts/bump_sources.py --def $(OWN_ROOT)/$(IR_BUILD)/final/arles_l2t.def \
	       --shift-$$axis $(IR_SHIFT_UM) > $$dir/sources.txt; then echo "shift $$axis: no feed points"; failed=1; continue; fi; \
	  awk -v sources=$$dir/sources.txt '/^sources\.(VDD|VSS) = \[/ { skip = 1; if (!done) { while ((getline line < sources) > 0) print line; done = 1 } } \
	    skip { if (/^\]/) skip = 0; next } { print }' $(OWN_ROOT)/$(IR_COMMON) > $$common; \
	  if [ "$$(grep -c '^sources\.V[DS][DS] = \[' $$common)" != 2 ] || cmp -s $(OWN_ROOT)/$(IR_COMMON) $$common; then \
	    echo "shift $$axis: the feed points were not replaced in $$common"; failed=1; continue; fi; \
	  sed 's|"$(IR_COMMON)"|"'$$common'"|' $(OWN_ROOT)/$(IR_CONFIG) > $$config; \
	  if cmp -s $(OWN_ROOT)/$(IR_CONFIG) $$config; then echo "shift $$axis: $(IR_CONFIG) does not include $(IR_COMMON)"; failed=1; continue; fi; \
	  echo "shift $$axis by $(IR_SHIFT_UM) um: $$(grep '^#' $$dir/sources.txt | tr '\n' ' ')"; \
	  rm -f $$dir/signoff.log $$dir/run/report.json; \
	  (cd $(OWN_ROOT) && timeout $(IR_TIMEOUT) $(SIGNOFF) run $$config --only ir -D build=$(IR_BUILD) -j $(IR_JOBS) \
	    --out $$dir/run > $$dir/signoff.log 2>&1); status=$$?; \
	  grep -E '^(PASS|FAIL|SIGNOFF)' $$dir/signoff.log | sed 's/^/  /'; \
	  if [ $$status = 0 ] && grep -q '^PASS  ir ' $$dir/signoff.log; then \
	    echo "shift $$axis PASS"; else echo "shift $$axis FAIL (signoff exit $$status, see $$dir/signoff.log)"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "ir-shifted PASS on $(IR_BUILD)"; else echo "ir-shifted FAIL on $(IR_BUILD)"; exit 1; fi

# DRC on further window draws of the final layout, each in its own folder, and the windows that
# all draws together have covered
DRC_BUILD ?= build/flow
DRC_DIR ?= $(OWN_ROOT)/build/drc_draws
DRC_GDS = $(OWN_ROOT)/$(DRC_BUILD)/final/arles_l2t.gds
DRC_PLAN ?= $(DRC_DIR)/plan.txt
DRC_SEEDS ?= $(if $(wildcard $(DRC_PLAN)),$(shell cat $(DRC_PLAN)),4 5 6 7)
DRC_RUNS ?= $(OWN_ROOT)/$(DRC_BUILD)/signoff $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/seed_$(seed))
DRC_JOBS ?= 4
# draws side by side within a budget of cores
DRC_CPUS ?= $(DRC_JOBS)
DRC_PARALLEL ?= $(shell echo $$(( $(DRC_CPUS) / $(DRC_JOBS) > 0 ? $(DRC_CPUS) / $(DRC_JOBS) : 1 )))
DRC_TIMEOUT ?= 10800
DRC_GRID ?= 38x19
# an ECO layout takes its own configuration: DRC_CONFIG=signoff/arles_l2t_eco.toml DRC_DEFINE=eco=$(DRC_BUILD)
DRC_CONFIG ?= $(IR_CONFIG)
DRC_DEFINE ?= build=$(DRC_BUILD)

# seeds screened by their window files, and the plan chosen from them
DRC_SCREEN_SEEDS ?= default 1-200
DRC_SCREEN_DIR ?= $(DRC_DIR)/screen
DRC_SCREEN_PARALLEL ?= 3
DRC_SCREEN_JOBS ?= 1
DRC_SCREEN_TIMEOUT ?= 900
DRC_TABLE ?= $(DRC_SCREEN_DIR)/windows.tsv
# the default draw is run by the release run itself
DRC_GIVEN ?= default
DRC_SCREEN = cd $(OWN_ROOT) && $(PYTHON_EXE) $(OWN_ROOT)/scripts/drc_screen.py --config $(DRC_CONFIG) \
	$(addprefix --define ,$(DRC_DEFINE)) --signoff $(SIGNOFF)
DRC_PLANNER = $(PYTHON_EXE) $(OWN_ROOT)/scripts/drc_plan.py --grid $(DRC_GRID) --gds $(DRC_GDS)
DRC_COVERAGE = $(PYTHON_EXE) $(OWN_ROOT)/scripts/drc_windows.py --grid $(DRC_GRID) --gds $(DRC_GDS) --all

.PHONY: drc-screen drc-screen-bad drc-plan drc-plan-bad drc-draws drc-coverage drc-coverage-bad
.PHONY: drc-net-windows drc-net-windows-bad

# A screened run is stopped as soon as its deck starts, when every window file has been written,
# and the table keeps its windows alone. Seeds already in the table are not run again.
drc-screen:
	$(DRC_SCREEN) --gds $(DRC_GDS) --grid $(DRC_GRID) --seeds "$(DRC_SCREEN_SEEDS)" --parallel $(DRC_SCREEN_PARALLEL) \
	  --jobs $(DRC_SCREEN_JOBS) --timeout $(DRC_SCREEN_TIMEOUT) --work $(DRC_SCREEN_DIR) --table $(DRC_TABLE)

# a layout that the run cannot find, a run stopped before its deck and a grid of 38 x 20, whose
# sample would be 152 windows, must each fail the screen
DRC_SCREEN_FAULTS ?= missing_layout early_stop wrong_grid

drc-screen-bad:
	@failed=0; dir=$(DRC_DIR)/screen_bad; rm -rf $$dir; mkdir -p $$dir/empty; \
	for fault in $(DRC_SCREEN_FAULTS); do \
	  define="$(addprefix --define ,$(DRC_DEFINE))"; grid=$(DRC_GRID); timeout=$(DRC_SCREEN_TIMEOUT); \
	  case $$fault in \
	    missing_layout) define="$(foreach define,$(DRC_DEFINE),--define $(firstword $(subst =, ,$(define)))=$$dir/empty)" ;; \
	    early_stop) timeout=20 ;; \
	    wrong_grid) grid=38x20 ;; \
	  esac; \
	  if (cd $(OWN_ROOT) && $(PYTHON_EXE) $(OWN_ROOT)/scripts/drc_screen.py --config $(DRC_CONFIG) $$define --signoff $(SIGNOFF) \
	       --gds $(DRC_GDS) --grid $$grid --seeds 1 --parallel 1 --jobs $(DRC_SCREEN_JOBS) --timeout $$timeout \
	       --work $$dir/$$fault --table $$dir/$$fault.tsv) > $$dir/$$fault.log 2>&1; then echo "NOT CAUGHT $$fault"; failed=1; \
	  else echo "caught $$fault"; grep -E '^seed' $$dir/$$fault.log | sed 's/^/    /'; fi; \
	done; exit $$failed

drc-plan:
	$(DRC_PLANNER) --table $(DRC_TABLE) --given "$(DRC_GIVEN)" --plan $(DRC_PLAN)

# the table without every row that holds its rarest window must leave that window out and fail,
# and a row screened on another GDS must be refused
drc-plan-bad:
	@failed=0; dir=$(DRC_DIR)/plan_bad; rm -rf $$dir; mkdir -p $$dir; \
	rare=$$(awk -F'\t' '!/^#/ { n = split($$5, cells, " "); for (i = 1; i <= n; i++) count[cells[i]]++ } \
	  END { for (cell in count) if (best == "" || count[cell] < count[best]) best = cell; print best }' $(DRC_TABLE)); \
	awk -F'\t' -v cell="$$rare" '/^#/ || index(" " $$5 " ", " " cell " ") == 0' $(DRC_TABLE) > $$dir/no_rare.tsv; \
	awk -F'\t' 'BEGIN { OFS = "\t" } !/^#/ && !done { $$2 = sprintf("%064d", 0); done = 1 } { print }' $(DRC_TABLE) > $$dir/other_layout.tsv; \
	for fault in no_rare other_layout; do \
	  if cmp -s $(DRC_TABLE) $$dir/$$fault.tsv; then echo "$$fault: the table did not change"; failed=1; continue; fi; \
	  if $(DRC_PLANNER) --table $$dir/$$fault.tsv --given "" --plan $$dir/$$fault.plan > $$dir/$$fault.log 2>&1; then \
	    echo "NOT CAUGHT $$fault"; failed=1; \
	  elif [ $$fault = no_rare ] && ! grep -Eq "no screened draw:.* $$rare( |$$)" $$dir/$$fault.log; then \
	    echo "no_rare: failed without naming window $$rare"; tail -n 2 $$dir/$$fault.log; failed=1; \
	  else echo "caught $$fault$$([ $$fault = no_rare ] && echo ", window $$rare left out")"; \
	    tail -n 1 $$dir/$$fault.log | cut -c 1-160 | sed 's/^/    /'; fi; \
	done; exit $$failed

drc-draws:
	@test -f $(DRC_GDS) || { echo "drc-draws: $(DRC_BUILD)/final/arles_l2t.gds not found"; exit 1; }
	@mkdir -p $(DRC_DIR); \
	$(MAKE) --no-print-directory -k -j $(DRC_PARALLEL) -f $(OWN_ROOT)/scripts/own_checks.mk DRC_SEEDS="$(DRC_SEEDS)" \
	  $(addprefix drc-draw-,$(DRC_SEEDS)); status=$$?; \
	for seed in $(DRC_SEEDS); do log=$(DRC_DIR)/seed_$$seed.log; \
	  if grep -sqE '^(PASS|FAIL|ERROR) +drc ' $$log; then grep -E '^(PASS|FAIL|ERROR) +drc ' $$log | sed "s/^/  seed $$seed: /"; \
	  else echo "  seed $$seed: no verdict, see $$log"; fi; done; \
	exit $$status

# One draw; the default draw is the one that a run without a seed makes. A draw that passed on the
# same GDS is kept, so a long plan can be resumed, and its seed_N.done is deleted to run it again.
drc-draw-%:
	@sha=$$(sha256sum < $(DRC_GDS) | cut -d ' ' -f 1); done=$(DRC_DIR)/seed_$*.done; \
	if [ -f $$done ] && [ "$$(cat $$done)" = $$sha ] && [ -f $(DRC_DIR)/seed_$*/report.json ]; then \
	  echo "seed $*: passed before on this GDS, not run again"; exit 0; fi; \
	rm -f $$done; mkdir -p $(DRC_DIR)/seed_$*; \
	cd $(OWN_ROOT) && timeout $(DRC_TIMEOUT) $(SIGNOFF) run $(DRC_CONFIG) --only drc $(if $(filter default,$*),,--seed $*) \
	  $(addprefix -D ,$(DRC_DEFINE)) -j $(DRC_JOBS) --out $(DRC_DIR)/seed_$* > $(DRC_DIR)/seed_$*.log 2>&1 && \
	  grep -q '^PASS  drc ' $(DRC_DIR)/seed_$*.log && echo $$sha > $$done

drc-coverage:
	$(DRC_COVERAGE) $(DRC_RUNS)

# a draw with one window's file given twice, the draws without the last one, and a draw whose
# report names another GDS must each fail
drc-coverage-bad:
	@failed=0; dir=$(DRC_DIR)/coverage_bad; rm -rf $$dir; mkdir -p $$dir; \
	first=$(firstword $(DRC_RUNS)); \
	mkdir -p $$dir/repeat/drc; cp $$first/report.json $$dir/repeat/; \
	cp $$first/drc/window0.gds $$first/drc/window1.gds $$dir/repeat/drc/; cp $$first/drc/window0.gds $$dir/repeat/drc/window2.gds; \
	mkdir -p $$dir/other_layout; ln -s $$first/drc $$dir/other_layout/drc; \
	$(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["inputs"] = {key: "0" * 64 if key.endswith(".gds") else value for key, value in report["inputs"].items()}; \
	  json.dump(report, open(sys.argv[2], "w"))' $$first/report.json $$dir/other_layout/report.json || failed=1; \
	for fault in repeat dropped other_layout; do \
	  case $$fault in \
	    repeat) runs="$$dir/repeat"; reason="two window files map to one window" ;; \
	    dropped) runs="$(filter-out $(lastword $(DRC_RUNS)),$(DRC_RUNS))"; reason="^not covered, [0-9]+ windows" ;; \
	    other_layout) runs="$(DRC_RUNS) $$dir/other_layout"; reason="other_layout +another layout" ;; \
	  esac; \
	  if $(DRC_COVERAGE) $$runs > $$dir/$$fault.log 2>&1; then echo "NOT CAUGHT $$fault"; failed=1; \
	  elif ! grep -Eq "$$reason" $$dir/$$fault.log; then echo "$$fault: failed for another reason"; tail -n 3 $$dir/$$fault.log; failed=1; \
	  else echo "caught $$fault"; grep -E "$$reason" $$dir/$$fault.log | cut -c 1-160 | sed 's/^/    /'; fi; \
	done; exit $$failed

# The windows that the wiring of an ECO's rerouted nets crosses, each with the finished draws that
# checked it on the ECO layout. NET_FLAGS=--moved adds the nets whose wires the router moved.
NET_BUILD ?= build/metal_eco
NET_DRAWS ?= $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/seed_$(seed))
NET_FLAGS ?=
NET_WINDOWS = $(PYTHON_EXE) $(OWN_ROOT)/scripts/net_windows.py --def $(OWN_ROOT)/$(NET_BUILD)/final/arles_l2t.def \
	--record $(OWN_ROOT)/$(NET_BUILD)/record.txt --grid $(DRC_GRID) $(NET_FLAGS)

drc-net-windows:
	$(NET_WINDOWS) $(NET_DRAWS)

# the same draws, each said to have run on another DEF, must leave every window unchecked
drc-net-windows-bad:
	@bad=$(DRC_DIR)/net_bad; rm -rf $$bad; failed=0; \
	for draw in $(NET_DRAWS); do \
	  copy=$$bad/$$(basename $$draw); mkdir -p $$copy; ln -s $$draw/drc $$copy/drc; \
	  $(PYTHON_EXE) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    report["inputs"] = {key: "0" * 64 if key.endswith(".def") else value for key, value in report["inputs"].items()}; \
	    json.dump(report, open(sys.argv[2], "w"))' $$draw/report.json $$copy/report.json || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo "drc net windows: the draws could not be copied"; exit 1; fi; \
	if $(NET_WINDOWS) $$bad/* > $$bad/log.txt 2>&1; then \
	  tail -n 3 $$bad/log.txt; echo "drc net windows passed draws of another layout"; exit 1; \
	elif grep -q " 0 checked on this layout" $$bad/log.txt; then \
	  tail -n 2 $$bad/log.txt; echo "drc net windows failed on draws of another layout, as it must"; \
	else tail -n 5 $$bad/log.txt; echo "drc net windows failed for another reason"; exit 1; fi
