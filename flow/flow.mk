FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_ROOT)/tools/tools.mk

FLOW_BUILD ?= $(FLOW_ROOT)/build/flow
FLOW_DIR := $(FLOW_ROOT)/flow
DESIGN_TOP := arles_l2t
THREADS ?= 8
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
# four entries bring the placed functional cells nearest the planned 48,000 (47,296 against 49,639 at five)
WRITE_QUEUE_DEPTH ?= 4
# The layout is built at the 1.25 GHz grade's core period and signed off at both grades' periods.
CORE_PERIOD ?= 800
DESIGN_FILES := $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_ROOT)/design.json))
# A later metal-only ECO keeps, in BASE_RTL_DIR, the released copy of each file that it changes, and
# the base layout is built from those copies. Release 1.3 is a new base layout of the design's RTL.
BASE_RTL_DIR ?=
RTL_FILES ?= $(foreach file,$(DESIGN_FILES),$(or $(wildcard $(BASE_RTL_DIR)/$(notdir $(file))),$(file)))
SDC_FUNC := $(FLOW_ROOT)/constraints/func.sdc
SDC_SHIFT := $(FLOW_ROOT)/constraints/shift.sdc
EQUIV_STAGE ?= place
CHECK_STAGE ?= place
EARLY_STAGE ?= place

export DESIGN_TOP THREADS PLATFORM_DIR WRITE_QUEUE_DEPTH FLOW_DIR HOOK_DIR CORE_PERIOD

FLOW_SCRIPTS := $(addprefix $(FLOW_DIR)/,settings.tcl load.tcl checks.tcl)
# the routed ECO's and the metal-only ECO's hooks bear on their stages alone
FLOW_HOOKS = $(filter-out $(HOOK_DIR)/eco_% $(HOOK_DIR)/metal_eco_%,$(wildcard $(HOOK_DIR)/*.tcl))
ECO_HOOKS = $(wildcard $(HOOK_DIR)/eco_*.tcl)
METAL_ECO_HOOKS = $(wildcard $(HOOK_DIR)/metal_eco_*.tcl)
SYNTH_OUT := $(FLOW_BUILD)/synth/$(DESIGN_TOP).v
FLOOR_OUT := $(FLOW_BUILD)/floorplan/$(DESIGN_TOP).odb
PLACE_OUT := $(FLOW_BUILD)/place/$(DESIGN_TOP).odb
DPLACE_OUT := $(FLOW_BUILD)/dplace/$(DESIGN_TOP).odb
CTS_OUT := $(FLOW_BUILD)/cts/$(DESIGN_TOP).odb
ROUTE_OUT := $(FLOW_BUILD)/route/$(DESIGN_TOP).odb
ECO_OUT := $(FLOW_BUILD)/eco/$(DESIGN_TOP).odb
GDS_OUT := $(FLOW_BUILD)/final/$(DESIGN_TOP).gds

.PHONY: synth floorplan place dplace cts route eco final signoff signoff-slack read-slack congestion check-clock check-clock-bad equiv early check-floorplan check-floorplan-bad check-spares check-spares-bad check-spares-tap-bad flow-checks-bad layout-picture flow-ci flow-clean FORCE
synth: $(SYNTH_OUT)
floorplan: $(FLOOR_OUT)
place: $(PLACE_OUT)
dplace: $(DPLACE_OUT)
cts: $(CTS_OUT)
route: $(ROUTE_OUT)
eco: $(ECO_OUT)
final: $(GDS_OUT)

# A stage runs again when the content of its inputs changes: each stamp holds their hashes and
# the settings given on the command line, and is rewritten only when that text changes.
define write_stamp
	@mkdir -p $(@D)
	@{ for file in $(filter-out FORCE,$^); do sha256sum < $$file; done; echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "$(1): $(@D)/log.txt"
	@$(2) > $(@D)/log.txt 2>&1 || { tail -n 40 $(@D)/log.txt; echo "$(1) failed"; exit 1; }
endef

$(FLOW_BUILD)/synth/inputs.sha: $(RTL_FILES) $(SDC_FUNC) $(TOOLS_DIR)/synth.tcl FORCE
	$(call write_stamp,depth $(WRITE_QUEUE_DEPTH) period $(CORE_PERIOD))

$(SYNTH_OUT): $(FLOW_BUILD)/synth/inputs.sha
	@rm -rf $(@D)/stages $(@D)/hints
	$(call run_stage,synthesis,RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC_FUNC) SYNTH_DIR=$(@D) $(SYNTH_RUN))
	@grep -h "cells, .* registers" $(@D)/log.txt || true

$(FLOW_BUILD)/floorplan/inputs.sha: $(SYNTH_OUT) $(SDC_FUNC) $(FLOW_SCRIPTS) $(FLOW_HOOKS) \
		$(addprefix $(FLOW_DIR)/,floorplan.tcl macros.tcl keepout.tcl pins.tcl scan_swap.tcl pdn.tcl release_1_2/arles_l2t_abstract.lef) FORCE
	$(call write_stamp,period $(CORE_PERIOD))

$(FLOOR_OUT): $(FLOW_BUILD)/floorplan/inputs.sha
	$(call run_stage,floorplan,NETLIST=$(SYNTH_OUT) SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(PNR_RUN) $(FLOW_DIR)/floorplan.tcl)

$(FLOW_BUILD)/place/inputs.sha: $(FLOOR_OUT) $(SDC_FUNC) $(FLOW_SCRIPTS) $(FLOW_HOOKS) \
		$(addprefix $(FLOW_DIR)/,place.tcl spares.tcl scan_stitch.tcl scan_lib.tcl ports.tcl) FORCE
	$(call write_stamp,period $(CORE_PERIOD))

$(PLACE_OUT): $(FLOW_BUILD)/place/inputs.sha
	$(call run_stage,global placement,FLOOR_DIR=$(dir $(FLOOR_OUT)) SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(PNR_RUN) $(FLOW_DIR)/place.tcl)

$(FLOW_BUILD)/dplace/inputs.sha: $(PLACE_OUT) $(SDC_FUNC) $(FLOW_SCRIPTS) $(FLOW_HOOKS) $(addprefix $(FLOW_DIR)/,dplace.tcl ports.tcl) FORCE
	$(call write_stamp,period $(CORE_PERIOD))

$(DPLACE_OUT): $(FLOW_BUILD)/dplace/inputs.sha
	$(call run_stage,repair and detailed placement,PLACE_DIR=$(dir $(PLACE_OUT)) SDC_FILE=$(SDC_FUNC) STAGE_DIR=$(@D) $(PNR_RUN) $(FLOW_DIR)/dplace.tcl)

$(FLOW_BUILD)/cts/inputs.sha: $(DPLACE_OUT) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SCRIPTS) $(FLOW_HOOKS) \
		$(addprefix $(FLOW_DIR)/,cts.tcl clock.tcl finish.tcl repair.tcl ports.tcl scan_order.tcl scan_lib.tcl) FORCE
	$(call write_stamp,period $(CORE_PERIOD))

$(CTS_OUT): $(FLOW_BUILD)/cts/inputs.sha
	$(call run_stage,clock tree and repair,DPLACE_DIR=$(dir $(DPLACE_OUT)) SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) STAGE_DIR=$(@D) $(PNR_RUN) $(FLOW_DIR)/cts.tcl)

$(FLOW_BUILD)/route/inputs.sha: $(CTS_OUT) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SCRIPTS) $(FLOW_HOOKS) \
		$(addprefix $(FLOW_DIR)/,route.tcl clock.tcl finish.tcl repair.tcl ports.tcl) FORCE
	$(call write_stamp,period $(CORE_PERIOD))

$(ROUTE_OUT): $(FLOW_BUILD)/route/inputs.sha
	$(call run_stage,routing,CTS_DIR=$(dir $(CTS_OUT)) SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) STAGE_DIR=$(@D) $(PNR_RUN) $(FLOW_DIR)/route.tcl)

$(FLOW_BUILD)/eco/inputs.sha: $(ROUTE_OUT) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SCRIPTS) $(FLOW_HOOKS) $(ECO_HOOKS) \
		$(addprefix $(FLOW_DIR)/,eco.tcl clock.tcl finish.tcl repair.tcl ports.tcl) FORCE
	$(call write_stamp,period $(CORE_PERIOD))

$(ECO_OUT): $(FLOW_BUILD)/eco/inputs.sha
	@rm -rf $(@D)/failed
	$(call run_stage,routed ECO,ROUTE_DIR=$(dir $(ROUTE_OUT)) SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) \
		STAGE_DIR=$(@D) $(PNR_RUN) $(FLOW_DIR)/eco.tcl)
	@grep -h "^ECO:" $(@D)/log.txt

# final views: the routed DEF, netlist and parasitics, the GDS merged by the open layout viewer, a picture
# The memories have no drawn layout in the platform, so they keep their abstracts in the GDS.
PYTHON_EXE ?= python3
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef

$(FLOW_BUILD)/final/inputs.sha: $(ECO_OUT) $(FLOW_DIR)/gds.py $(FLOW_DIR)/draw_layout.py FORCE
	$(call write_stamp,period $(CORE_PERIOD))

$(GDS_OUT): $(FLOW_BUILD)/final/inputs.sha
	@for kind in def v spef; do cp $(FLOW_BUILD)/eco/$(DESIGN_TOP).$$kind $(@D)/; done
	$(call run_stage,GDS merge,$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $(@D)/$(DESIGN_TOP).def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LAYOUT_LEFS) --cells $(CELL_GDS) \
		--allow-empty 'fakeram*' --out $@)
	@grep "^gds:" $(@D)/log.txt
	$(PYTHON_EXE) $(FLOW_DIR)/draw_layout.py $(@D)/$(DESIGN_TOP).def $(@D)/$(DESIGN_TOP).png $(PLATFORM_DIR)

# The whole sign-off run of the base layout, after the project's own checks on it. Checks of other
# parts of the project join as they get make targets; one that is still missing is named and fails
# the target.
PROJECT_CHECKS ?= scan-shift four-state
SIGNOFF_BUILD = $(patsubst $(FLOW_ROOT)/%,%,$(FLOW_BUILD))
# --release applies the release bars, under which an open item fails
SIGNOFF_FLAGS ?=
# The one layout is signed off at both speed grades side by side, each in its own folder: the 1.25 GHz
# grade (core_clk at 800 ps) and the 1.19 GHz grade (840 ps), each with half of the threads.
SIGNOFF_GRADES ?= $(DESIGN_TOP)_1250:signoff_1250 $(DESIGN_TOP):signoff
SIGNOFF_JOBS ?= $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))
signoff: final
	$(MAKE) -f $(FLOW_DIR)/flow.mk check-floorplan CHECK_STAGE=eco
	$(MAKE) -f $(FLOW_DIR)/flow.mk check-spares CHECK_STAGE=eco
	$(MAKE) -f $(FLOW_DIR)/flow.mk equiv EQUIV_STAGE=eco
	@missing=""; for check in $(PROJECT_CHECKS); do \
	    if $(MAKE) -C $(FLOW_ROOT) -n $$check > /dev/null 2>&1; then \
	        $(MAKE) -C $(FLOW_ROOT) $$check NETLIST=$(FLOW_BUILD)/final/$(DESIGN_TOP).v OWN_BUILD=$(FLOW_BUILD)/owncheck || exit 1; \
	    else missing="$$missing $$check"; fi; \
	done; \
	cd $(FLOW_ROOT) && pids=""; for grade in $(SIGNOFF_GRADES); do \
	    config=$${grade%%:*}; out=$(FLOW_BUILD)/$${grade#*:}; mkdir -p $$out; \
	    echo "sign-off of $$config: $$out.log"; \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) -D build=$(SIGNOFF_BUILD) $(SIGNOFF_FLAGS) --out $$out > $$out.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	verdict=0; for pid in $$pids; do wait $$pid || verdict=1; done; \
	for grade in $(SIGNOFF_GRADES); do out=$(FLOW_BUILD)/$${grade#*:}; \
	    grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF|^LOCK' $$out.log || { echo "$$out.log: no verdict"; verdict=1; }; \
	done; \
	$(MAKE) -f $(FLOW_DIR)/flow.mk read-slack || verdict=1; \
	$(MAKE) -f $(FLOW_DIR)/flow.mk check-clock || verdict=1; \
	$(MAKE) -C $(FLOW_ROOT) clock-figures CLOCK_STAGE=$(FLOW_BUILD)/eco || verdict=1; \
	if [ -n "$$missing" ]; then echo "not run, no make target:$$missing"; exit 1; fi; exit $$verdict

# the macros' early clock branch of the plan, on the routed layout's arrival table
CLOCK_TABLE = $(FLOW_BUILD)/eco/reports/clock_arrivals.txt
check-clock: $(ECO_OUT)
	python3 $(FLOW_ROOT)/scripts/check_clock.py $(CLOCK_TABLE)

# a table without its fast corner must fail the check
check-clock-bad: $(ECO_OUT)
	@mkdir -p $(FLOW_BUILD)/bad
	awk '$$2 != "fast" && $$3 != "fast"' $(CLOCK_TABLE) > $(FLOW_BUILD)/bad/clock_arrivals.txt
	@if python3 $(FLOW_ROOT)/scripts/check_clock.py $(FLOW_BUILD)/bad/clock_arrivals.txt; then \
	    echo "clock check passed a table without the fast corner"; exit 1; \
	else echo "clock check failed on the table without the fast corner, as it must"; fi

# slack and electrical checks alone, between layouts, at the 1.25 GHz grade
signoff-slack: final
	cd $(FLOW_ROOT) && signoff run signoff/$(DESIGN_TOP)_1250.toml -j $(THREADS) -D build=$(SIGNOFF_BUILD) --only slack,electrical \
		--out $(FLOW_BUILD)/signoff_slack

# worst read data slack of each bank pair at the slow corner, from the final database and its parasitics
read-slack: $(ECO_OUT)
	cd $(FLOW_ROOT) && ROUTE_DIR=$(dir $(ECO_OUT)) SDC_FILE=$(SDC_FUNC) OUT_FILE=$(FLOW_BUILD)/eco/reports/read_slack.txt \
		$(PNR_RUN) $(FLOW_ROOT)/scripts/read_slack.tcl > $(FLOW_BUILD)/eco/read_slack.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/eco/read_slack.log; exit 1; }
	@cat $(FLOW_BUILD)/eco/reports/read_slack.txt

# congestion of a global route on the clock tree stage's database
congestion: $(CTS_OUT)
	cd $(FLOW_ROOT) && STAGE_DIR=$(FLOW_BUILD)/cts $(PNR_RUN) $(FLOW_ROOT)/scripts/congestion.tcl \
		> $(FLOW_BUILD)/cts/reports/congestion.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/cts/reports/congestion.log; exit 1; }
	@sed -n '/Final congestion report/,/Total wirelength/p' $(FLOW_BUILD)/cts/reports/congestion.log

# equivalence of the placed netlist with the RTL; only a proof passes
equiv: $(FLOW_BUILD)/$(EQUIV_STAGE)/$(DESIGN_TOP).odb $(SYNTH_OUT)
	RTL_FILES="$(RTL_FILES)" SYNTH_DIR=$(FLOW_BUILD)/synth $(EQUIV_RUN) \
		$(FLOW_BUILD)/$(EQUIV_STAGE)/$(DESIGN_TOP).v $(FLOW_BUILD)/equiv_$(EQUIV_STAGE)

early: $(FLOW_BUILD)/$(EARLY_STAGE)/$(DESIGN_TOP).odb
	cd $(FLOW_ROOT) && signoff run signoff/$(DESIGN_TOP)_1250.toml -j $(THREADS) --early $(FLOW_BUILD)/$(EARLY_STAGE)/$(DESIGN_TOP).def \
		--out $(FLOW_BUILD)/early

check-floorplan: $(FLOW_BUILD)/$(CHECK_STAGE)/$(DESIGN_TOP).odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(FLOW_BUILD)/$(CHECK_STAGE)/$(DESIGN_TOP).def \
		--settings $(FLOW_DIR)/settings.tcl --platform $(PLATFORM_DIR)

# every mutation of the placed layout must make the check fail
check-floorplan-bad: $(FLOW_BUILD)/$(CHECK_STAGE)/$(DESIGN_TOP).odb
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(FLOW_BUILD)/$(CHECK_STAGE)/$(DESIGN_TOP).def \
		--settings $(FLOW_DIR)/settings.tcl --platform $(PLATFORM_DIR) --expect-failures

# spare cells on a layout against the record of their insertion, after the clock tree
SPARE_DEF ?= $(FLOW_BUILD)/$(CHECK_STAGE)/$(DESIGN_TOP).def
SPARE_RECORD := $(FLOW_BUILD)/place/spares.tsv
check-spares: $(FLOW_BUILD)/$(CHECK_STAGE)/$(DESIGN_TOP).odb
	python3 $(FLOW_ROOT)/scripts/check_spares.py --def $(SPARE_DEF) --record $(SPARE_RECORD) \
		--settings $(FLOW_DIR)/settings.tcl --platform $(PLATFORM_DIR)

# the layout with one cluster taken out must fail the check
SPARE_DROPPED ?= spare_mid_2_
check-spares-bad: $(FLOW_BUILD)/$(CHECK_STAGE)/$(DESIGN_TOP).odb
	@mkdir -p $(FLOW_BUILD)/bad
	sed -E -e '/^ *- $(SPARE_DROPPED)[a-z0-9]+ [A-Za-z0-9_]+ \+/d' -e 's/\( $(SPARE_DROPPED)[a-z0-9]+ [A-Z0-9]+ \) ?//g' \
		$(SPARE_DEF) > $(FLOW_BUILD)/bad/spares_dropped.def
	@if python3 $(FLOW_ROOT)/scripts/check_spares.py --def $(FLOW_BUILD)/bad/spares_dropped.def --record $(SPARE_RECORD) \
	    --settings $(FLOW_DIR)/settings.tcl --platform $(PLATFORM_DIR); then \
	    echo "spare check passed a layout without $(SPARE_DROPPED)*"; exit 1; \
	else echo "spare check failed on the layout without $(SPARE_DROPPED)*, as it must"; fi

# the layout with one spare flop's scan input cut from its chain must fail the check on that flop
SPARE_TAP_CUT ?= spare_spine_5_dff
check-spares-tap-bad: $(FLOW_BUILD)/$(CHECK_STAGE)/$(DESIGN_TOP).odb
	@mkdir -p $(FLOW_BUILD)/bad
	sed -E 's/\( $(SPARE_TAP_CUT) SI \) ?//' $(SPARE_DEF) > $(FLOW_BUILD)/bad/spare_tap_cut.def
	@if cmp -s $(SPARE_DEF) $(FLOW_BUILD)/bad/spare_tap_cut.def; then echo "$(SPARE_TAP_CUT)/SI is on no net to cut"; exit 1; fi
	@if python3 $(FLOW_ROOT)/scripts/check_spares.py --def $(FLOW_BUILD)/bad/spare_tap_cut.def --record $(SPARE_RECORD) \
	    --settings $(FLOW_DIR)/settings.tcl --platform $(PLATFORM_DIR) > $(FLOW_BUILD)/bad/spare_tap_cut.log 2>&1; then \
	    echo "spare check passed a layout whose $(SPARE_TAP_CUT) taps no chain"; exit 1; \
	elif grep -q "$(SPARE_TAP_CUT)/SI taps no chain" $(FLOW_BUILD)/bad/spare_tap_cut.log; then \
	    grep "^spare fault" $(FLOW_BUILD)/bad/spare_tap_cut.log; echo "spare check failed on the cut tap of $(SPARE_TAP_CUT), as it must"; \
	else tail -n 5 $(FLOW_BUILD)/bad/spare_tap_cut.log; echo "spare check failed on the cut tap for another reason"; exit 1; fi

# each bad input must stop global placement with its own message
FLOW_BAD := $(FLOW_DIR)/bad
BAD_CASES := unmatched untimed macro_overlap supply_open
BAD_SDC_unmatched := $(FLOW_BAD)/unmatched.sdc
BAD_SDC_untimed := $(FLOW_BUILD)/bad/untimed.sdc
BAD_HOOKS_macro_overlap := $(FLOW_BAD)/macro_overlap
BAD_HOOKS_supply_open := $(FLOW_BAD)/supply_open
BAD_MESSAGE_unmatched := constraint queries match nothing
BAD_MESSAGE_untimed := parts of the design untimed
BAD_MESSAGE_macro_overlap := macro placement faults
BAD_MESSAGE_supply_open := supply pins are unconnected

flow-checks-bad: $(addprefix flow-bad-,$(BAD_CASES))

# the register port's output delays left out
$(BAD_SDC_untimed): $(SDC_FUNC)
	@mkdir -p $(@D)
	sed '/set_output_delay.*register_outputs/d' $< > $@

flow-bad-untimed: $(BAD_SDC_untimed)

flow-bad-%: $(FLOOR_OUT)
	@mkdir -p $(FLOW_BUILD)/bad/$*
	@if cd $(FLOW_ROOT) && FLOOR_DIR=$(dir $(FLOOR_OUT)) SDC_FILE=$(or $(BAD_SDC_$*),$(SDC_FUNC)) \
	    HOOK_DIR=$(or $(BAD_HOOKS_$*),$(FLOW_BUILD)/bad/$*) STAGE_DIR=$(FLOW_BUILD)/bad/$* \
	    $(PNR_RUN) $(FLOW_DIR)/place.tcl > $(FLOW_BUILD)/bad/$*/log.txt 2>&1; then \
	    echo "bad input $*: global placement passed"; exit 1; \
	elif grep -q "$(BAD_MESSAGE_$*)" $(FLOW_BUILD)/bad/$*/log.txt; then \
	    echo "bad input $*: stopped, $(BAD_MESSAGE_$*)"; \
	else \
	    echo "bad input $*: stopped for another reason"; tail -n 5 $(FLOW_BUILD)/bad/$*/log.txt; exit 1; \
	fi

# a picture of the placed layout: macros blue, logic green, flops orange, keep-out red, pins yellow
PICTURE_STAGE ?= dplace
PYTHON_EXE ?= python3
layout-picture: $(FLOW_BUILD)/$(PICTURE_STAGE)/$(DESIGN_TOP).odb
	$(PYTHON_EXE) $(FLOW_DIR)/draw_layout.py $(FLOW_BUILD)/$(PICTURE_STAGE)/$(DESIGN_TOP).def \
		$(FLOW_BUILD)/$(PICTURE_STAGE)/$(DESIGN_TOP).png $(PLATFORM_DIR)

flow-ci: place equiv early check-floorplan check-floorplan-bad flow-checks-bad

flow-clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/place $(FLOW_BUILD)/dplace \
		$(FLOW_BUILD)/equiv_* $(FLOW_BUILD)/early $(FLOW_BUILD)/bad

