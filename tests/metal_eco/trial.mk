# Rehearsal of the metal-only ECO on a trial change that is never released: cmd_op of the register
# block loads only on a command write that starts the command (go), not on every accepted write.
TRIAL_DIR := $(FLOW_ROOT)/tests/metal_eco
TRIAL_BUILD ?= $(FLOW_ROOT)/build/metal_eco_trial
TRIAL_RTL_DIR := $(TRIAL_DIR)/rtl
TRIAL_SIGNOFF = cd $(FLOW_ROOT) && signoff run signoff/$(DESIGN_TOP)_eco_1250.toml -j 4 -D eco=$(patsubst $(FLOW_ROOT)/%,%,$(1)) -D reference=$(patsubst $(FLOW_ROOT)/%,%,$(1))/synth
TRIAL_RTL = $(foreach file,$(RTL_FILES),$(or $(wildcard $(TRIAL_RTL_DIR)/$(notdir $(file))),$(file)))
# the changed register, moved by one site in the bad copy of the ECO layout
FROZEN_BAD_CELL ?= u_registers.cmd_op
# sign-off runs wait for this much free memory, and give up after half an hour
SIGNOFF_FREE_GB ?= 20

.PHONY: metal-eco-trial metal-eco-trial-equiv metal-eco-trial-equiv-bad metal-eco-trial-signoff metal-eco-frozen-bad \
	metal-eco-patch-bad metal-eco-moved-bad

metal-eco-trial:
	$(MAKE) -f $(FLOW_DIR)/flow.mk metal-eco ECO_RTL_DIR=$(TRIAL_RTL_DIR) ECO_BUILD=$(TRIAL_BUILD)

# the ECO netlist against the trial RTL; only a proof passes
metal-eco-trial-equiv: metal-eco-trial
	RTL_FILES="$(TRIAL_RTL)" SYNTH_DIR=$(TRIAL_BUILD)/synth $(EQUIV_RUN) \
		$(TRIAL_BUILD)/final/$(DESIGN_TOP).v $(TRIAL_BUILD)/equiv

# the released layout's netlist, without the patch, must not prove equal to the trial RTL
metal-eco-trial-equiv-bad: metal-eco-trial
	@if RTL_FILES="$(TRIAL_RTL)" SYNTH_DIR=$(TRIAL_BUILD)/synth $(EQUIV_RUN) \
	    $(TRIAL_BUILD)/base/$(DESIGN_TOP).v $(TRIAL_BUILD)/equiv_bad > $(TRIAL_BUILD)/equiv_bad.log 2>&1; then \
	    echo "the released netlist proved equal to the trial RTL"; exit 1; \
	else tail -n 3 $(TRIAL_BUILD)/equiv_bad.log; echo "the released netlist differs from the trial RTL, as it must"; fi

define wait_for_memory
	@for minute in $$(seq 30); do \
	    free_gb=$$(free -g | awk '/^Mem:/ {print $$7}'); \
	    if [ $$free_gb -ge $(SIGNOFF_FREE_GB) ]; then break; fi; \
	    if [ $$minute -eq 30 ]; then echo "only $$free_gb GB free"; exit 1; fi; \
	    echo "$$free_gb GB free, waiting"; sleep 60; \
	done
endef

# each check with its own folder, so that one run never empties another's
metal-eco-trial-signoff: metal-eco-trial
	$(wait_for_memory)
	$(call TRIAL_SIGNOFF,$(TRIAL_BUILD)) --only frozen --out $(TRIAL_BUILD)/signoff_frozen
	$(wait_for_memory)
	$(call TRIAL_SIGNOFF,$(TRIAL_BUILD)) --only equiv --out $(TRIAL_BUILD)/signoff_equiv
	$(wait_for_memory)
	$(call TRIAL_SIGNOFF,$(TRIAL_BUILD)) --only slack,electrical --out $(TRIAL_BUILD)/signoff_slack
	$(wait_for_memory)
	$(call TRIAL_SIGNOFF,$(TRIAL_BUILD)) --only drc --out $(TRIAL_BUILD)/signoff_drc

# a copy of the ECO layout with one cell moved by a site must fail the frozen check on that cell
metal-eco-frozen-bad: metal-eco-trial
	@rm -rf $(TRIAL_BUILD)/bad && mkdir -p $(TRIAL_BUILD)/bad/final
	@ln -s ../base $(TRIAL_BUILD)/bad/base && ln -s ../synth $(TRIAL_BUILD)/bad/synth
	@ln -s ../../final/$(DESIGN_TOP).gds $(TRIAL_BUILD)/bad/final/$(DESIGN_TOP).gds
	@awk -v cell='$(FROZEN_BAD_CELL)' '!moved && $$1 == "-" && index($$2, cell) == 1 && /PLACED/ { \
	    for (field = 1; field < NF; field++) if ($$field == "(") { $$(field + 1) += 54; break } \
	    moved = $$2 } { print } END { if (!moved) exit 1; print "moved " moved > "/dev/stderr" }' \
	    $(TRIAL_BUILD)/final/$(DESIGN_TOP).def > $(TRIAL_BUILD)/bad/final/$(DESIGN_TOP).def
	$(wait_for_memory)
	@if $(call TRIAL_SIGNOFF,$(TRIAL_BUILD)/bad) --only frozen --out $(TRIAL_BUILD)/signoff_frozen_bad \
	    > $(TRIAL_BUILD)/frozen_bad.log 2>&1; then \
	    echo "the frozen check passed a layout with a moved cell"; exit 1; fi
	@python3 -c 'import json, sys; check = json.load(open(sys.argv[1]))["checks"]["frozen"]; \
	    failed = [item for item in check["items"] if item["status"] == "fail"]; \
	    [print(item["name"], item["status"], item.get("text", "")[:200]) for item in failed]; \
	    moved = check["figures"]["cells_moved"]["value"]; print("cells moved:", moved); \
	    sys.exit(0 if moved == 1 and [item["name"] for item in failed] == ["base_layers"] else 1)' \
	    $(TRIAL_BUILD)/signoff_frozen_bad/report.json \
	    || { tail -n 20 $(TRIAL_BUILD)/frozen_bad.log; echo "the frozen check failed for another reason"; exit 1; }
	@echo "the frozen check failed on the moved cell alone, as it must"

# the release's own synthesis holds no change, and the patch step must stop on it
metal-eco-patch-bad: metal-eco-trial
	@rm -rf $(TRIAL_BUILD)/bad_patch && mkdir -p $(TRIAL_BUILD)/bad_patch
	@if $(ECO_PATCH) --new $(ECO_BASE)/synth/$(DESIGN_TOP).v --layout $(TRIAL_BUILD)/base/$(DESIGN_TOP).v \
	    --def $(TRIAL_BUILD)/base/$(DESIGN_TOP).def --rtl $(RTL_FILES) --changed-rtl $(TRIAL_RTL_DIR)/l2t_registers.sv \
	    --out $(TRIAL_BUILD)/bad_patch > $(TRIAL_BUILD)/bad_patch/log.txt 2>&1; then \
	    echo "the patch step passed the unchanged netlist"; exit 1; \
	elif grep -q "no end of the changed netlist differs" $(TRIAL_BUILD)/bad_patch/log.txt; then \
	    echo "the patch step found no change in the released synthesis, as it must"; \
	else tail -n 5 $(TRIAL_BUILD)/bad_patch/log.txt; echo "the patch step stopped for another reason"; exit 1; fi

# a hook that moves one standing cell after routing must stop the layout step
metal-eco-moved-bad: metal-eco-trial
	@rm -rf $(TRIAL_BUILD)/bad_route && mkdir -p $(TRIAL_BUILD)/bad_route
	@if cd $(FLOW_ROOT) && HOOK_DIR=$(TRIAL_DIR)/bad BASE_DIR=$(TRIAL_BUILD)/base EDITS_FILE=$(TRIAL_BUILD)/patch/edits.tcl ECO_LAYERS=$(ECO_LAYERS) \
	    SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) STAGE_DIR=$(TRIAL_BUILD)/bad_route \
	    $(PNR_RUN) $(FLOW_DIR)/metal_eco.tcl > $(TRIAL_BUILD)/bad_route/log.txt 2>&1; then \
	    echo "the layout step passed a moved cell"; exit 1; \
	elif grep -q "cells changed master, place or status" $(TRIAL_BUILD)/bad_route/log.txt; then \
	    grep "^metal ECO: .* changed from" $(TRIAL_BUILD)/bad_route/log.txt; \
	    echo "the layout step stopped on the moved cell, as it must"; \
	else tail -n 5 $(TRIAL_BUILD)/bad_route/log.txt; echo "the layout step stopped for another reason"; exit 1; fi

# A second trial adds a register, so the patch takes a spare flop: the stall counter counts a stall
# of several cycles once, from a one-cycle delayed copy of ev_stream_stall.
FLOP_RTL_DIR := $(TRIAL_DIR)/flop_rtl
FLOP_BUILD ?= $(FLOW_ROOT)/build/metal_eco_flop
FLOP_TRIAL = $(MAKE) -f $(FLOW_DIR)/flow.mk TRIAL_RTL_DIR=$(FLOP_RTL_DIR) TRIAL_BUILD=$(FLOP_BUILD)
FLOP_SPARES = $$(python3 -c 'import json, sys; print(" ".join(item["spare"] for item in json.load(open(sys.argv[1]))["registers"]))' \
	$(FLOP_BUILD)/patch/patch.json)
FLOP_CORNERS ?= slow typical fast
# the new sink's clock figures, one corner per session, on a layout folder with its database and parasitics
FLOP_CLOCK = cd $(FLOW_ROOT) && STAGE_DIR=$(1) SDC_FILE=$(SDC_FUNC) CORNER=$(2) SPARES="$(FLOP_SPARES)" OUT_FILE=$(3) \
	$(PNR_RUN) $(FLOW_ROOT)/scripts/eco_flop_clock.tcl

.PHONY: metal-eco-flop-trial metal-eco-flop-trial-equiv metal-eco-flop-trial-equiv-bad metal-eco-flop-trial-signoff \
	metal-eco-flop-clock metal-eco-flop-clock-bad metal-eco-flop-patch-bad metal-eco-flop-unclocked-bad metal-eco-flop-register-bad

metal-eco-flop-trial:
	$(FLOP_TRIAL) metal-eco-trial

metal-eco-flop-trial-equiv:
	$(FLOP_TRIAL) metal-eco-trial-equiv

metal-eco-flop-trial-equiv-bad:
	$(FLOP_TRIAL) metal-eco-trial-equiv-bad

# DRC is left to the first trial's target: a flop adds no rule of its own
metal-eco-flop-trial-signoff: metal-eco-flop-trial
	$(wait_for_memory)
	$(call TRIAL_SIGNOFF,$(FLOP_BUILD)) --only frozen --out $(FLOP_BUILD)/signoff_frozen
	$(wait_for_memory)
	$(call TRIAL_SIGNOFF,$(FLOP_BUILD)) --only equiv --out $(FLOP_BUILD)/signoff_equiv
	$(wait_for_memory)
	$(call TRIAL_SIGNOFF,$(FLOP_BUILD)) --only slack,electrical --out $(FLOP_BUILD)/signoff_slack

# the macros' early branch on the ECO's arrival table, then the new sink against its leaf and the tree
metal-eco-flop-clock: metal-eco-flop-trial
	python3 $(FLOW_ROOT)/scripts/check_clock.py $(FLOP_BUILD)/route/reports/clock_arrivals.txt
	@mkdir -p $(FLOP_BUILD)/clock
	@rm -f $(FLOP_BUILD)/clock/flop_clock.txt
	@for corner in $(FLOP_CORNERS); do \
	    ( $(call FLOP_CLOCK,$(FLOP_BUILD)/route,$$corner,$(FLOP_BUILD)/clock/$$corner.txt) ) \
	        > $(FLOP_BUILD)/clock/$$corner.log 2>&1 || { tail -n 5 $(FLOP_BUILD)/clock/$$corner.log; exit 1; }; \
	    tail -n +2 $(FLOP_BUILD)/clock/$$corner.txt >> $(FLOP_BUILD)/clock/flop_clock.txt; \
	done
	@cat $(FLOP_BUILD)/clock/flop_clock.txt

# the released layout, where the same spare flop still has its clock pin on its tie, must fail
metal-eco-flop-clock-bad: metal-eco-flop-trial
	@mkdir -p $(FLOP_BUILD)/clock_bad
	@if ( $(call FLOP_CLOCK,$(ECO_BASE)/eco,slow,$(FLOP_BUILD)/clock_bad/slow.txt) ) > $(FLOP_BUILD)/clock_bad/slow.log 2>&1; then \
	    echo "the flop clock report passed a spare flop on its tie"; exit 1; \
	elif grep -q "^ERROR .*not on a clock net" $(FLOP_BUILD)/clock_bad/slow.txt; then \
	    grep "^ERROR" $(FLOP_BUILD)/clock_bad/slow.txt; echo "the flop clock report failed on the tied spare flop, as it must"; \
	else tail -n 5 $(FLOP_BUILD)/clock_bad/slow.log; echo "the flop clock report stopped for another reason"; exit 1; fi

# with the spare flops (and buffers, whose names also end in f) left out of the pattern, the patch step
# must stop on the new register
metal-eco-flop-patch-bad: metal-eco-flop-trial
	@rm -rf $(FLOP_BUILD)/bad_patch && mkdir -p $(FLOP_BUILD)/bad_patch
	@if $(ECO_PATCH) --spares 'spare_*[!f]' --new $(FLOP_BUILD)/synth/$(DESIGN_TOP).v \
	    --layout $(FLOP_BUILD)/base/$(DESIGN_TOP).v --def $(FLOP_BUILD)/base/$(DESIGN_TOP).def --rtl $(RTL_FILES) \
	    --changed-rtl $(FLOP_RTL_DIR)/l2t_registers.sv --out $(FLOP_BUILD)/bad_patch > $(FLOP_BUILD)/bad_patch/log.txt 2>&1; then \
	    echo "the patch step placed a new register without a spare flop"; exit 1; \
	elif grep -q "free spare flip-flops named" $(FLOP_BUILD)/bad_patch/log.txt; then \
	    tail -n 1 $(FLOP_BUILD)/bad_patch/log.txt; echo "the patch step found no spare flop, as it must"; \
	else tail -n 5 $(FLOP_BUILD)/bad_patch/log.txt; echo "the patch step stopped for another reason"; exit 1; fi

# edits that leave the spare flop's clock pin on its tie must stop the layout step
metal-eco-flop-unclocked-bad: metal-eco-flop-trial
	@rm -rf $(FLOP_BUILD)/bad_route && mkdir -p $(FLOP_BUILD)/bad_route
	@sed -E 's/\{CLK \{\{pin\} \{[^}]*\} \{[^}]*\}\} /{/' $(FLOP_BUILD)/patch/edits.tcl > $(FLOP_BUILD)/bad_route/edits.tcl
	@if cmp -s $(FLOP_BUILD)/patch/edits.tcl $(FLOP_BUILD)/bad_route/edits.tcl; then echo "the edits kept every clock pin"; exit 1; fi
	@if cd $(FLOW_ROOT) && BASE_DIR=$(FLOP_BUILD)/base EDITS_FILE=$(FLOP_BUILD)/bad_route/edits.tcl \
	    SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) STAGE_DIR=$(FLOP_BUILD)/bad_route \
	    $(PNR_RUN) $(FLOW_DIR)/metal_eco.tcl > $(FLOP_BUILD)/bad_route/log.txt 2>&1; then \
	    echo "the layout step passed a spare flop without a clock"; exit 1; \
	elif grep -q "not on a clock net" $(FLOP_BUILD)/bad_route/log.txt; then \
	    grep -m 1 "not on a clock net" $(FLOP_BUILD)/bad_route/log.txt; \
	    echo "the layout step stopped on the unclocked spare flop, as it must"; \
	else tail -n 5 $(FLOP_BUILD)/bad_route/log.txt; echo "the layout step stopped for another reason"; exit 1; fi

# The new register with an asynchronous reset, and on a gated clock, must each stop the patch step:
# a spare flop has no reset pin, and its clock pin joins only the tree of a clock port.
FLOP_BAD_CASES := reset gated
FLOP_BAD_reset := always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n) stall_previous <= 1'b0;\n    else stall_previous <= ev_stream_stall;
FLOP_BAD_gated := always_ff @(posedge control_clk)\n    stall_previous <= ev_stream_stall;
FLOP_BAD_MESSAGE_reset := besides its clock, which a spare flop lacks
FLOP_BAD_MESSAGE_gated := is not clocked from a clock port

metal-eco-flop-register-bad: $(addprefix metal-eco-flop-register-bad-,$(FLOP_BAD_CASES))

metal-eco-flop-register-bad-%:
	@rm -rf $(FLOP_BUILD)/bad_$* && mkdir -p $(FLOP_BUILD)/bad_$*/rtl
	@python3 -c 'import sys; text = open(sys.argv[1]).read(); old = "always_ff @(posedge clk)\n    stall_previous <= ev_stream_stall;"; \
	    assert text.count(old) == 1; \
	    open(sys.argv[2], "w").write(text.replace(old, sys.argv[3].encode().decode("unicode_escape")))' \
	    $(FLOP_RTL_DIR)/l2t_registers.sv $(FLOP_BUILD)/bad_$*/rtl/l2t_registers.sv "$(FLOP_BAD_$*)"
	@if $(MAKE) -f $(FLOW_DIR)/flow.mk metal-eco ECO_RTL_DIR=$(FLOP_BUILD)/bad_$*/rtl ECO_BUILD=$(FLOP_BUILD)/bad_$* \
	    > $(FLOP_BUILD)/bad_$*/log.txt 2>&1; then \
	    echo "bad register $*: the ECO passed"; exit 1; \
	elif grep -q "$(FLOP_BAD_MESSAGE_$*)" $(FLOP_BUILD)/bad_$*/patch/log.txt; then \
	    tail -n 1 $(FLOP_BUILD)/bad_$*/patch/log.txt; echo "bad register $*: the patch step stopped, as it must"; \
	else tail -n 5 $(FLOP_BUILD)/bad_$*/log.txt; echo "bad register $*: stopped for another reason"; exit 1; fi

# The empty patch, each seen to fail: a mapping that leaves the rehearsal's changed end on its old
# data net must stop the patch step, and edits that move no pin must stop the layout step.
.PHONY: metal-eco-patch-empty-bad metal-eco-unchanged-bad metal-eco-held-violation-bad
metal-eco-patch-empty-bad: metal-eco-trial
	@rm -rf $(TRIAL_BUILD)/bad_empty && mkdir -p $(TRIAL_BUILD)/bad_empty
	@if python3 $(FLOW_ROOT)/scripts/eco_patch.py --liberty $(ECO_LIBERTY) --blocks $(ECO_BLOCKS) --hold $(ECO_HOLD) \
	    --ignore '$(ECO_IGNORE)' --spares '$(ECO_SPARES)' --remap 'python3 $(TRIAL_DIR)/bad/remap_onto_input.py' \
	    --new $(TRIAL_BUILD)/synth/$(DESIGN_TOP).v --layout $(TRIAL_BUILD)/base/$(DESIGN_TOP).v \
	    --def $(TRIAL_BUILD)/base/$(DESIGN_TOP).def --rtl $(TRIAL_RTL) --changed-rtl $(TRIAL_RTL_DIR)/l2t_registers.sv \
	    --out $(TRIAL_BUILD)/bad_empty > $(TRIAL_BUILD)/bad_empty/log.txt 2>&1; then \
	    echo "the patch step passed a patch mapped onto no cell"; exit 1; \
	elif grep -q "maps onto no cell" $(TRIAL_BUILD)/bad_empty/log.txt; then \
	    tail -n 1 $(TRIAL_BUILD)/bad_empty/log.txt; echo "the patch step stopped on the empty patch, as it must"; \
	else tail -n 5 $(TRIAL_BUILD)/bad_empty/log.txt; echo "the patch step stopped for another reason"; exit 1; fi

metal-eco-unchanged-bad: metal-eco-trial
	@rm -rf $(TRIAL_BUILD)/bad_unchanged && mkdir -p $(TRIAL_BUILD)/bad_unchanged
	@printf 'set eco_spares {}\nset eco_sinks {}\n' > $(TRIAL_BUILD)/bad_unchanged/edits.tcl
	@if cd $(FLOW_ROOT) && BASE_DIR=$(TRIAL_BUILD)/base EDITS_FILE=$(TRIAL_BUILD)/bad_unchanged/edits.tcl ECO_LAYERS=$(ECO_LAYERS) \
	    SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) STAGE_DIR=$(TRIAL_BUILD)/bad_unchanged \
	    $(PNR_RUN) $(FLOW_DIR)/metal_eco.tcl > $(TRIAL_BUILD)/bad_unchanged/log.txt 2>&1; then \
	    echo "the layout step passed an ECO that moves no pin"; exit 1; \
	elif grep -q "the ECO netlist equals the base's" $(TRIAL_BUILD)/bad_unchanged/log.txt; then \
	    grep -m 1 "the ECO netlist equals" $(TRIAL_BUILD)/bad_unchanged/log.txt; echo "the layout step stopped on the unchanged netlist, as it must"; \
	else tail -n 5 $(TRIAL_BUILD)/bad_unchanged/log.txt; echo "the layout step stopped for another reason"; exit 1; fi

# A violation left in the held routing's own report must stop the layout step there (R46).
metal-eco-held-violation-bad: metal-eco-trial
	@rm -rf $(TRIAL_BUILD)/bad_held && mkdir -p $(TRIAL_BUILD)/bad_held
	@if cd $(FLOW_ROOT) && HOOK_DIR=$(TRIAL_DIR)/bad_held BASE_DIR=$(TRIAL_BUILD)/base EDITS_FILE=$(TRIAL_BUILD)/patch/edits.tcl \
	    ECO_LAYERS=$(ECO_LAYERS) SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) STAGE_DIR=$(TRIAL_BUILD)/bad_held \
	    $(PNR_RUN) $(FLOW_DIR)/metal_eco.tcl > $(TRIAL_BUILD)/bad_held/log.txt 2>&1; then \
	    echo "the layout step passed a violation left by the held routing"; exit 1; \
	elif grep -q "the held routing left 1 violations" $(TRIAL_BUILD)/bad_held/log.txt; then \
	    grep -m 1 "violation left" $(TRIAL_BUILD)/bad_held/log.txt; echo "the held routing stopped on its own report, as it must"; \
	else tail -n 5 $(TRIAL_BUILD)/bad_held/log.txt; echo "the held routing stopped for another reason"; exit 1; fi

# Copies of the ECO's edits in which a used spare flop's clock pin moves to a leaf behind a clock gate,
# and to a leaf of reg_clk (the leaves of the spare check's bad cases), must each stop the layout step
# at its clock guard, before any routing.
CLOCK_GUARD_BAD ?= $(ECO_BUILD)/bad_clock
CLOCK_GUARD_CASES := gated reg_clk
CLOCK_GUARD_LEAF_gated = $(SPARE_GATED_LEAF)
CLOCK_GUARD_LEAF_reg_clk = $(SPARE_REG_LEAF)
CLOCK_GUARD_MESSAGE_gated := a gated clock behind the clock gate
CLOCK_GUARD_MESSAGE_reg_clk := a leaf of the reg_clk tree, not of core_clk

.PHONY: metal-eco-clock-guard-bad
metal-eco-clock-guard-bad: $(addprefix metal-eco-clock-guard-bad-,$(CLOCK_GUARD_CASES))

metal-eco-clock-guard-bad-%:
	@test -f $(ECO_EDITS) -a -f $(ECO_BUILD)/base/$(DESIGN_TOP).odb || { echo "no ECO edits or base layout in $(ECO_BUILD)"; exit 1; }
	@rm -rf $(CLOCK_GUARD_BAD)/$* && mkdir -p $(CLOCK_GUARD_BAD)/$*
	@sed -E '$(call spare_clock_edit,$(CLOCK_GUARD_LEAF_$*))' $(ECO_EDITS) > $(CLOCK_GUARD_BAD)/$*/edits.tcl
	@grep -q "{{$(SPARE_CLOCK_FLOP)} [A-Za-z0-9_]* {CLK {{pin} {$(CLOCK_GUARD_LEAF_$*)} {Y}}" $(CLOCK_GUARD_BAD)/$*/edits.tcl || \
	    { echo "$(SPARE_CLOCK_FLOP)/CLK could not be moved to $(CLOCK_GUARD_LEAF_$*)"; exit 1; }
	@if cd $(FLOW_ROOT) && BASE_DIR=$(ECO_BUILD)/base EDITS_FILE=$(CLOCK_GUARD_BAD)/$*/edits.tcl ECO_LAYERS=$(ECO_LAYERS) \
	    SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) STAGE_DIR=$(CLOCK_GUARD_BAD)/$* \
	    $(PNR_RUN) $(FLOW_DIR)/metal_eco.tcl > $(CLOCK_GUARD_BAD)/$*/log.txt 2>&1; then \
	    echo "the layout step passed $(SPARE_CLOCK_FLOP) on $(CLOCK_GUARD_LEAF_$*)"; exit 1; \
	elif grep -q "$(CLOCK_GUARD_MESSAGE_$*)" $(CLOCK_GUARD_BAD)/$*/log.txt; then \
	    grep -m 1 "$(CLOCK_GUARD_MESSAGE_$*)" $(CLOCK_GUARD_BAD)/$*/log.txt; \
	    echo "the layout step stopped on $(SPARE_CLOCK_FLOP) on $(CLOCK_GUARD_LEAF_$*), as it must"; \
	else tail -n 5 $(CLOCK_GUARD_BAD)/$*/log.txt; echo "the layout step stopped for another reason"; exit 1; fi
