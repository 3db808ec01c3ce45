REVIEW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
ifeq ($(origin SIM_VERILATE),undefined)
include $(REVIEW_ROOT)/tools/tools.mk
endif

PYTHON ?= python3
REVIEW_BUILD ?= $(REVIEW_ROOT)/build/review
REVIEW_THREADS ?= 2
REVIEW_SEED ?= 1
REVIEW_TIMEOUT ?= 1800
REVIEW_CASES ?= aging_head revisit_issue held_stream reset_stages learn_en_off back_to_back after_clear
REVIEW_FOUR_CASES ?= after_clear

# a changed copy of the learn engine or the transmitter stands in for the design's own, under a
# name of its own
LEARN_ENGINE ?= $(REVIEW_ROOT)/rtl/l2t_learn_engine.sv
STREAM_TX ?= $(REVIEW_ROOT)/rtl/l2t_stream_tx.sv
REVIEW_NAME ?= rtl
REVIEW_PLUSARGS ?=

# the netlist run takes NETLIST from the command line, else the layout's final netlist
REVIEW_NETLIST = $(abspath $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(REVIEW_ROOT)/build/flow/final/arles_l2t.v))
REVIEW_NETLIST_NAME ?= $(notdir $(patsubst %/,%,$(dir $(REVIEW_NETLIST))))

REVIEW_DESIGN := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REVIEW_ROOT)/design.json)
review_file = $(if $(filter rtl/l2t_learn_engine.sv,$(1)),$(abspath $(LEARN_ENGINE)),$(if $(filter rtl/l2t_stream_tx.sv,$(1)),$(abspath $(STREAM_TX)),$(REVIEW_ROOT)/$(1)))
REVIEW_RTL := $(foreach file,$(REVIEW_DESIGN),$(call review_file,$(file)))
REVIEW_MACROS := $(REVIEW_ROOT)/sim/fakeram_256x128.v $(REVIEW_ROOT)/sim/fakeram7_256x32.v
REVIEW_BENCH := $(REVIEW_ROOT)/tb/arles_l2t_tb_pkg.sv $(REVIEW_ROOT)/tests/review/arles_l2t_review_tb.sv
REVIEW_SOURCES := $(REVIEW_MACROS) $(REVIEW_ROOT)/sim/ICGx2_ASAP7_75t_L.sv $(REVIEW_RTL) $(REVIEW_BENCH)
REVIEW_DIR := $(REVIEW_BUILD)/$(REVIEW_NAME)
REVIEW_BINARY := $(REVIEW_DIR)/obj/arles_l2t_review_tb
REVIEW_VERILATE_FLAGS := --binary --timing -Wno-fatal -j $(REVIEW_THREADS) --top-module arles_l2t_review_tb

.PHONY: review review-cases review-four-state review-netlist review-bad

# rebuild on a change of content, not of file dates
ifneq ($(filter review%,$(MAKECMDGOALS)),)
$(shell mkdir -p $(REVIEW_DIR) && { cat $(REVIEW_SOURCES) 2>&1; echo '$(REVIEW_VERILATE_FLAGS)'; } | sha256sum > \
  $(REVIEW_DIR)/sources.sha256.new && (cmp -s $(REVIEW_DIR)/sources.sha256.new $(REVIEW_DIR)/sources.sha256 || \
  mv $(REVIEW_DIR)/sources.sha256.new $(REVIEW_DIR)/sources.sha256))
endif

review: review-cases review-four-state

$(REVIEW_BINARY): $(REVIEW_DIR)/sources.sha256
	@mkdir -p $(REVIEW_DIR)/obj
	@$(SIM_VERILATE) $(REVIEW_VERILATE_FLAGS) --Mdir $(REVIEW_DIR)/obj -o arles_l2t_review_tb $(REVIEW_SOURCES) \
	  > $(REVIEW_DIR)/build.log 2>&1 || { grep -E '%Error|error:' $(REVIEW_DIR)/build.log | head -20; exit 1; }

# a case passes on its own passed line and BENCH PASS with no BENCH FAIL
review-cases: $(REVIEW_BINARY)
	@cd $(REVIEW_ROOT) && failed=0 && for name in $(REVIEW_CASES); do \
	  log=$(REVIEW_DIR)/$$name.log; \
	  timeout $(REVIEW_TIMEOUT) $(REVIEW_BINARY) +case=$$name +seed=$(REVIEW_SEED) $(REVIEW_PLUSARGS) > $$log 2>&1; \
	  grep -E '^(CASE|reset_stages|REVIEW ERROR)' $$log | head -12; \
	  if grep -q "^CASE $$name: passed" $$log && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then :; \
	  else echo "case $$name failed, see $$log"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "review-cases PASS on $(REVIEW_NAME)"; else echo "review-cases FAIL on $(REVIEW_NAME)"; exit 1; fi

# the same bench in four states from an unknown start, on the RTL
review-four-state:
	@mkdir -p $(REVIEW_DIR)/four_state
	@cd $(REVIEW_ROOT) && failed=0 && for name in $(REVIEW_FOUR_CASES); do \
	  log=$(REVIEW_DIR)/four_state/$$name.log; \
	  timeout $(REVIEW_TIMEOUT) $(SIM) $(call SIM_TOP,arles_l2t_review_tb) \
	    $(call SIM_THREADS,$(REVIEW_THREADS),$(REVIEW_THREADS)) --seed $(REVIEW_SEED) $(REVIEW_SOURCES) \
	    +case=$$name +seed=$(REVIEW_SEED) $(REVIEW_PLUSARGS) > $$log 2>&1; status=$$?; \
	  grep -E '^(CASE|reset_stages|REVIEW ERROR)' $$log | head -12; \
	  if [ $$status = 0 ] && grep -q "^CASE $$name: passed" $$log && grep -q '^BENCH PASS$$' $$log; then :; \
	  else echo "four-state case $$name failed (exit $$status), see $$log"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "review-four-state PASS on $(REVIEW_NAME)"; else echo "review-four-state FAIL on $(REVIEW_NAME)"; exit 1; fi

# the four-state case on a netlist, with the kit's cell models and the project's macro models
review-netlist:
	@test -f $(REVIEW_NETLIST) || { echo "review-netlist: netlist $(REVIEW_NETLIST) not found"; exit 1; }
	@dir=$(REVIEW_BUILD)/netlist/$(REVIEW_NETLIST_NAME); mkdir -p $$dir; \
	$(PYTHON) $(REVIEW_ROOT)/scripts/scan/kit_cells.py --netlist $(REVIEW_NETLIST) --out $$dir/cells.v > $$dir/cells.log 2>&1 || \
	  { cat $$dir/cells.log; exit 1; }; \
	cd $(REVIEW_ROOT) && failed=0 && for name in $(REVIEW_FOUR_CASES); do \
	  log=$$dir/$$name.log; \
	  timeout $(REVIEW_TIMEOUT) $(SIM_GATE) $(call SIM_GATE_OPTIONS,arles_l2t_review_tb,$(REVIEW_SEED),$(REVIEW_THREADS)) \
	    $$dir/cells.v $(REVIEW_MACROS) $(REVIEW_NETLIST) $(REVIEW_BENCH) +case=$$name +seed=$(REVIEW_SEED) $(REVIEW_PLUSARGS) \
	    > $$log 2>&1; \
	  status=$$?; grep -E '^(CASE|REVIEW ERROR)' $$log | head -12; \
	  if [ $$status = 0 ] && grep -q "^CASE $$name: passed" $$log && grep -q '^BENCH PASS$$' $$log; then :; \
	  else echo "netlist case $$name failed (exit $$status), see $$log"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "review-netlist PASS on $(REVIEW_NETLIST)"; else echo "review-netlist FAIL on $(REVIEW_NETLIST)"; exit 1; fi

# Faulty copies of the learn engine (or of the file in fault_swap_NAME), each with the cases that
# must fail on it, in two states and in four. The copies are written here from the design's files
# and kept only in the build folder. A fault with plusargs alone is a bad stimulus.
REVIEW_FAULTS ?= group_term revisit_unmasked drop_next_head drop_waits_room drop_reads_bucket drop_kept_in_reset \
	learn_en_flush ready_ignores_learn_en ready_in_clear drop_writes_message held_word_overwritten unknown_group_bit

swap_file_LEARN_ENGINE := rtl/l2t_learn_engine.sv
swap_file_STREAM_TX := rtl/l2t_stream_tx.sv

fault_edit_group_term := s/ | group_source;/;/
fault_cases_group_term := $(REVIEW_CASES)
fault_edit_revisit_unmasked := s/merge_drop <= !revisit_valid & issue_drop;/merge_drop <= issue_drop;/
fault_cases_revisit_unmasked := revisit_issue
fault_edit_drop_next_head := s/merge_drop <= !revisit_valid & issue_drop;/merge_drop <= !revisit_valid \& (issue_drop | group_source);/
fault_cases_drop_next_head := aging_head held_stream after_clear
fault_edit_drop_waits_room := s/(issue_drop | (message_room & !issue_pair_busy))/(message_room \& (issue_drop | !issue_pair_busy))/
fault_cases_drop_waits_room := held_stream
fault_edit_drop_reads_bucket := s/(merge_drop | (!hit & !any_free))/((merge_drop \& !hit) | (!hit \& !any_free))/
fault_four_drop_reads_bucket := after_clear
fault_edit_drop_kept_in_reset := /ev_learn_drop <= 1'b0;/d
fault_cases_drop_kept_in_reset := reset_stages
fault_edit_learn_en_flush := s/intake_count <= intake_count_next;/intake_count <= learn_en ? intake_count_next : 2'd0;/
fault_cases_learn_en_flush := learn_en_off
fault_edit_ready_ignores_learn_en := s/learn_ready <= clear_done & learn_en & /learn_ready <= clear_done \& /
fault_cases_ready_ignores_learn_en := learn_en_off
fault_edit_ready_in_clear := s/learn_ready <= clear_done & learn_en & /learn_ready <= learn_en \& /
fault_cases_ready_in_clear := after_clear
fault_edit_drop_writes_message := s/.enable      (merge_writes \&\& message_write_pointer/.enable      (merge_valid \&\& message_write_pointer/
fault_cases_drop_writes_message := held_stream
fault_swap_held_word_overwritten := STREAM_TX
fault_edit_held_word_overwritten := s/else if (advance \&\& take)/else if (take)/
fault_cases_held_word_overwritten := held_stream
fault_plusargs_unknown_group_bit := +unknown_group_bit
fault_four_unknown_group_bit := after_clear

REVIEW_BAD_RESULTS := $(foreach fault,$(REVIEW_FAULTS),$(REVIEW_BUILD)/bad/$(fault).result)

review-bad: $(REVIEW_BAD_RESULTS)
	@cat $(REVIEW_BAD_RESULTS)
	@if grep -qE 'NOT CAUGHT|did not change' $(REVIEW_BAD_RESULTS); then echo "review-bad FAIL"; exit 1; \
	else echo "review-bad PASS: every fault caught where it must be"; fi

.PHONY: review-bad-force
review-bad-force:

$(REVIEW_BUILD)/bad/%.result: swap = $(or $(fault_swap_$*),LEARN_ENGINE)
$(REVIEW_BUILD)/bad/%.result: review-bad-force
	@dir=$(REVIEW_BUILD)/bad/$*; mkdir -p $$dir; rm -f $@; swap=; \
	if [ -n "$(fault_edit_$*)" ]; then \
	  original=$(REVIEW_ROOT)/$(swap_file_$(swap)); copy=$$dir/$$(basename $$original); \
	  sed "$(fault_edit_$*)" $$original > $$copy; \
	  if cmp -s $$original $$copy; then echo "$*: $(swap_file_$(swap)) did not change" > $@; exit 0; fi; \
	  diff $$original $$copy | grep '^[<>]' | sed 's/^< */$*: removed /; s/^> */$*: added /' > $@; \
	  swap="$(swap)=$$copy"; \
	else echo "$*: the stimulus given $(fault_plusargs_$*)" > $@; fi; \
	for name in $(fault_cases_$*); do \
	  if $(MAKE) --no-print-directory -f $(REVIEW_ROOT)/tests/review/review.mk review-cases REVIEW_NAME=bad_$* $$swap \
	       REVIEW_PLUSARGS="$(fault_plusargs_$*)" REVIEW_CASES=$$name > $$dir/$$name.log 2>&1; then \
	    echo "  NOT CAUGHT in $$name" >> $@; \
	  else echo "  caught in $$name: $$(grep -m 1 'REVIEW ERROR' $$dir/$$name.log | sed 's/^ *//')" >> $@; fi; \
	done; \
	for name in $(fault_four_$*); do \
	  if $(MAKE) --no-print-directory -f $(REVIEW_ROOT)/tests/review/review.mk review-four-state REVIEW_NAME=bad_$* $$swap \
	       REVIEW_PLUSARGS="$(fault_plusargs_$*)" REVIEW_FOUR_CASES=$$name > $$dir/four_$$name.log 2>&1; then \
	    echo "  NOT CAUGHT in $$name, four states" >> $@; \
	  else echo "  caught in $$name, four states: $$(grep -m 1 'REVIEW ERROR' $$dir/four_$$name.log | sed 's/^ *//')" >> $@; fi; \
	done

# The update merge of the design against Release 1.3's, side by side under one random stimulus, each
# output compared in every cycle, in two states and in four. MERGE_RTL names a changed copy.
MERGE_REF ?= b7dcf17
MERGE_RTL ?= $(REVIEW_ROOT)/rtl/l2t_update_merge.sv
MERGE_NAME ?= rtl
MERGE_SEED ?= 1
MERGE_BUILD ?= $(REVIEW_ROOT)/build/review14/merge_compare
MERGE_DIR = $(MERGE_BUILD)/$(MERGE_NAME)
MERGE_SOURCES = $(REVIEW_ROOT)/sim/ICGx2_ASAP7_75t_L.sv $(REVIEW_ROOT)/rtl/l2t_clock_gate.sv $(MERGE_BUILD)/l2t_update_merge_release13.sv \
	$(abspath $(MERGE_RTL)) $(REVIEW_ROOT)/tests/review/update_merge_compare_tb.sv

.PHONY: merge-compare merge-compare-bad

$(MERGE_BUILD)/l2t_update_merge_release13.sv:
	@mkdir -p $(@D)
	@git -C $(REVIEW_ROOT) show $(MERGE_REF):rtl/l2t_update_merge.sv | \
	  sed 's/^module l2t_update_merge /module l2t_update_merge_release13 /' > $@.part
	@grep -q '^module l2t_update_merge_release13 ' $@.part || { echo "no update merge module at $(MERGE_REF)"; exit 1; }
	@mv $@.part $@

# a run passes on its passed line and BENCH PASS with no error line
merge-compare: $(MERGE_BUILD)/l2t_update_merge_release13.sv
	@rm -rf $(MERGE_DIR) && mkdir -p $(MERGE_DIR)
	@$(SIM_VERILATE) --binary --timing -Wno-fatal -j $(REVIEW_THREADS) --top-module update_merge_compare_tb \
	  --Mdir $(MERGE_DIR)/obj -o update_merge_compare_tb $(MERGE_SOURCES) > $(MERGE_DIR)/build.log 2>&1 || \
	  { grep -E '%Error|error:' $(MERGE_DIR)/build.log | head -20; exit 1; }
	@failed=0; \
	timeout $(REVIEW_TIMEOUT) $(MERGE_DIR)/obj/update_merge_compare_tb +seed=$(MERGE_SEED) > $(MERGE_DIR)/two_state.log 2>&1; \
	status=$$?; grep -E '^(CASE|REVIEW ERROR)' $(MERGE_DIR)/two_state.log | head -8; \
	if [ $$status != 0 ] || ! grep -q '^CASE update_merge_compare: passed' $(MERGE_DIR)/two_state.log || \
	  ! grep -q '^BENCH PASS$$' $(MERGE_DIR)/two_state.log || grep -q 'REVIEW ERROR' $(MERGE_DIR)/two_state.log; then \
	  echo "two states failed (exit $$status), see $(MERGE_DIR)/two_state.log"; failed=1; fi; \
	timeout $(REVIEW_TIMEOUT) $(SIM) $(call SIM_TOP,update_merge_compare_tb) $(call SIM_THREADS,$(REVIEW_THREADS),$(REVIEW_THREADS)) \
	  --seed $(MERGE_SEED) $(MERGE_SOURCES) +seed=$(MERGE_SEED) +four_state > $(MERGE_DIR)/four_state.log 2>&1; \
	status=$$?; grep -E '^(CASE|REVIEW ERROR)' $(MERGE_DIR)/four_state.log | head -8; \
	if [ $$status != 0 ] || ! grep -q '^CASE update_merge_compare: passed' $(MERGE_DIR)/four_state.log || \
	  ! grep -q '^BENCH PASS$$' $(MERGE_DIR)/four_state.log || grep -q 'REVIEW ERROR' $(MERGE_DIR)/four_state.log; then \
	  echo "four states failed (exit $$status), see $(MERGE_DIR)/four_state.log"; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "merge-compare PASS on $(MERGE_NAME)"; else echo "merge-compare FAIL on $(MERGE_NAME)"; exit 1; fi

# Changed copies of the design's update merge, each of which the comparison must fail: the head slot
# not loaded when its head leaves, the second slot loaded with two words held, and the head slot
# taking the second slot whenever the head leaves.
MERGE_FAULTS ?= slot0_no_pop slot1_when_full slot0_select_pop
merge_edit_slot0_no_pop := s/.enable      (count == 2'd0 || pop\[stream\]),/.enable      (count == 2'd0),/
merge_edit_slot1_when_full := s/.enable      (count == 2'd1 \&\& !pop\[stream\]),/.enable      (count != 2'd0 \&\& !pop[stream]),/
merge_edit_slot0_select_pop := s/slot0 <= count == 2'd2 ? slot1 : incoming;/slot0 <= pop[stream] ? slot1 : incoming;/

merge-compare-bad: $(MERGE_BUILD)/l2t_update_merge_release13.sv
	@failed=0; for fault in $(MERGE_FAULTS); do \
	  dir=$(MERGE_BUILD)/bad_$$fault; mkdir -p $$dir; \
	  case $$fault in \
	    slot0_no_pop) edit="$(merge_edit_slot0_no_pop)";; \
	    slot1_when_full) edit="$(merge_edit_slot1_when_full)";; \
	    slot0_select_pop) edit="$(merge_edit_slot0_select_pop)";; \
	  esac; \
	  sed "$$edit" $(REVIEW_ROOT)/rtl/l2t_update_merge.sv > $$dir/l2t_update_merge.sv; \
	  if cmp -s $(REVIEW_ROOT)/rtl/l2t_update_merge.sv $$dir/l2t_update_merge.sv; then \
	    echo "$$fault: the copy did not change"; failed=1; continue; fi; \
	  if $(MAKE) --no-print-directory -f $(REVIEW_ROOT)/tests/review/review.mk merge-compare MERGE_NAME=bad_$$fault/run \
	       MERGE_RTL=$$dir/l2t_update_merge.sv > $$dir/result.log 2>&1; then \
	    echo "$$fault: NOT CAUGHT"; failed=1; \
	  else echo "$$fault: caught, $$(grep -m 1 'REVIEW ERROR' $$dir/result.log | sed 's/^ *//')"; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "merge-compare-bad PASS: every changed copy failed the comparison"; \
	else echo "merge-compare-bad FAIL"; exit 1; fi

# Layout checks on a routed database, its parasitics and the functional constraints at one grade's
# period: the hold of each write queue shift between its two clock gates, and the clock gate
# enables that a data input port reaches.
LAYOUT_CHECK_STAGE ?= $(REVIEW_ROOT)/build/flow/eco
LAYOUT_CHECK_PERIOD ?= 800
LAYOUT_CHECK_SDC ?= $(REVIEW_ROOT)/constraints/func.sdc
LAYOUT_CHECK_BUILD ?= $(REVIEW_ROOT)/build/review14/layout_checks
LAYOUT_CHECK_NAME ?= $(notdir $(patsubst %/,%,$(dir $(abspath $(LAYOUT_CHECK_STAGE)))))_$(LAYOUT_CHECK_PERIOD)
LAYOUT_CHECK_ENV = FLOW_DIR=$(REVIEW_ROOT)/flow PLATFORM_DIR=$(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7) \
	THREADS=$(REVIEW_THREADS) CORE_PERIOD=$(LAYOUT_CHECK_PERIOD) LAYOUT_DIR=$(abspath $(LAYOUT_CHECK_STAGE)) \
	SDC_FILE=$(abspath $(LAYOUT_CHECK_SDC))

.PHONY: entry-hold entry-hold-bad port-gate-enables

entry-hold port-gate-enables:
	@test -f $(LAYOUT_CHECK_STAGE)/arles_l2t.odb || { echo "$@: no database in $(LAYOUT_CHECK_STAGE)"; exit 1; }
	@mkdir -p $(LAYOUT_CHECK_BUILD)
	@script=$(REVIEW_ROOT)/tests/review/$(subst -,_,$@).tcl; out=$(LAYOUT_CHECK_BUILD)/$@_$(LAYOUT_CHECK_NAME); \
	cd $(REVIEW_ROOT) && $(LAYOUT_CHECK_ENV) OUT_FILE=$$out.txt timeout $(REVIEW_TIMEOUT) $(PNR) -threads $(REVIEW_THREADS) -exit \
	  $$script > $$out.log 2>&1; status=$$?; cat $$out.txt 2>/dev/null; grep -E '(PASS|FAIL):' $$out.log || tail -n 5 $$out.log; \
	exit $$status

# the hold uncertainty raised from 8 to 30 ps, which the shifts' margins do not cover
entry-hold-bad:
	@mkdir -p $(LAYOUT_CHECK_BUILD)
	@sed 's/set_clock_uncertainty -hold 8 /set_clock_uncertainty -hold 30 /' $(LAYOUT_CHECK_SDC) > $(LAYOUT_CHECK_BUILD)/hold30.sdc
	@if cmp -s $(LAYOUT_CHECK_SDC) $(LAYOUT_CHECK_BUILD)/hold30.sdc; then echo "entry-hold-bad: the constraints did not change"; exit 1; fi
	@if $(MAKE) --no-print-directory -f $(REVIEW_ROOT)/tests/review/review.mk entry-hold LAYOUT_CHECK_SDC=$(LAYOUT_CHECK_BUILD)/hold30.sdc \
	     LAYOUT_CHECK_NAME=hold30 > $(LAYOUT_CHECK_BUILD)/entry_hold_bad.log 2>&1; then \
	  echo "entry-hold-bad FAIL: the check passed with 30 ps of hold uncertainty"; exit 1; \
	else echo "entry-hold-bad PASS: $$(grep -m 1 'FAIL:' $(LAYOUT_CHECK_BUILD)/entry_hold_bad.log)"; fi
