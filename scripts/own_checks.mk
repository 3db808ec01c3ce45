OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(origin SIM_GATE),undefined)
include $(OWN_ROOT)/tools/tools.mk
endif

PYTHON ?= python3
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
	  grep -vE '^ *[0-9]+ +[0-9]+ |^(netlist|scan flip|chain +length|scan_en)' $(SCAN_DIR)/trace.log; \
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
	@grep -E '^ *[0-9]+ +[0-9]+ |^scan_en' $(SCAN_DIR)/trace.txt | head -20
	@grep -E '^SCAN' $(SCAN_DIR)/shift.log

# each fault must fail the check; skip also runs the shift with the good netlist's table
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
