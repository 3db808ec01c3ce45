VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(origin PNR_RUN),undefined)
include $(VIEWS_ROOT)/tools/tools.mk
endif

# the final stage that the views are written from, the layout's routed ECO; its folder holds the
# database, netlist and parasitics
VIEWS_STAGE ?= $(or $(FLOW_BUILD),$(VIEWS_ROOT)/build/flow)/eco
VIEWS_BUILD ?= $(VIEWS_ROOT)/build/views
VIEWS_CORNERS ?= slow typical fast
VIEWS_THREADS ?= 4
VIEWS_TOP := arles_l2t
VIEWS_PLATFORM ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7,/opt/orfs/flow/platforms/asap7)

VIEWS_ODB := $(abspath $(VIEWS_STAGE))/$(VIEWS_TOP).odb
VIEWS_SPEF := $(abspath $(VIEWS_STAGE))/$(VIEWS_TOP).spef
VIEWS_NETLIST := $(abspath $(VIEWS_STAGE))/$(VIEWS_TOP).v
VIEWS_SDC := $(VIEWS_BUILD)/views.sdc
VIEWS_LEF := $(VIEWS_BUILD)/$(VIEWS_TOP).lef
VIEWS_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(VIEWS_TOP)_$(corner).lib)
VIEWS_SCRIPTS := $(addprefix $(VIEWS_ROOT)/flow/,views.tcl load.tcl settings.tcl)
VIEWS_ENV = THREADS=$(VIEWS_THREADS) PLATFORM_DIR=$(VIEWS_PLATFORM) FLOW_DIR=$(VIEWS_ROOT)/flow

.PHONY: views views-check views-check-only views-check-bad

views: $(VIEWS_LEF) $(VIEWS_LIBS)

# every view session runs on the views' own thread count
$(VIEWS_LEF) $(VIEWS_LIBS): override private THREADS = $(VIEWS_THREADS)

# the parasitics and netlist come with the routed database
$(VIEWS_SPEF) $(VIEWS_NETLIST): $(VIEWS_ODB) ;

# A view is written again when the hashes of its inputs change, not their dates.
define views_stamp
	@mkdir -p $(@D)
	@{ for file in $(filter-out FORCE,$^); do sha256sum < $$file; done; echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The functional constraints without their port drivers: the timing model would count the clock
# port's driver into every arc, and the chip gives its own drivers.
$(VIEWS_SDC): $(VIEWS_ROOT)/constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^\s*set_driving_cell/d' $< > $@.new
	@if grep -q set_driving_cell $@.new; then echo "views: set_driving_cell left in $@"; rm $@.new; exit 1; fi
	@mv $@.new $@

$(VIEWS_BUILD)/lef.sha: $(VIEWS_ODB) $(VIEWS_SCRIPTS) FORCE
	$(call views_stamp,$(VIEWS_ODB))

$(VIEWS_LEF): $(VIEWS_BUILD)/lef.sha
	@echo "abstract: $(VIEWS_BUILD)/lef.log"
	@cd $(VIEWS_ROOT) && $(VIEWS_ENV) VIEWS_STEP=lef VIEWS_CORNER=slow ROUTE_ODB=$(VIEWS_ODB) VIEWS_OUT=$@.new \
		$(PNR_RUN) flow/views.tcl > $(VIEWS_BUILD)/lef.log 2>&1 \
		|| { tail -n 20 $(VIEWS_BUILD)/lef.log; echo "abstract failed"; exit 1; }
	@mv $@.new $@

# one session for each corner, with that corner's libraries alone
$(VIEWS_BUILD)/%.sha: $(VIEWS_ODB) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_SCRIPTS) FORCE
	$(call views_stamp,$* $(VIEWS_ODB))

$(VIEWS_BUILD)/$(VIEWS_TOP)_%.lib: $(VIEWS_BUILD)/%.sha
	@echo "timing model, $*: $(VIEWS_BUILD)/$*.log"
	@cd $(VIEWS_ROOT) && $(VIEWS_ENV) VIEWS_STEP=liberty VIEWS_CORNER=$* ROUTE_ODB=$(VIEWS_ODB) ROUTE_SPEF=$(VIEWS_SPEF) \
		SDC_FILE=$(VIEWS_SDC) VIEWS_OUT=$@.new $(PNR_RUN) flow/views.tcl \
		> $(VIEWS_BUILD)/$*.log 2>&1 || { tail -n 20 $(VIEWS_BUILD)/$*.log; echo "timing model $* failed"; exit 1; }
	@mv $@.new $@

FORCE:
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/$(corner).sha)

# Read the views back: an open reader must load them, the abstract's pins must be the netlist's
# ports on their own edges and in span order, and each model must time every port from its clock.
VIEWS_CHECK_LEF ?= $(VIEWS_LEF)
VIEWS_CHECK_LIBS ?= $(VIEWS_LIBS)
VIEWS_CHECK_OUT ?= $(VIEWS_BUILD)/check
VIEWS_CHECK_PAIRS = $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(filter %_$(corner).lib,$(VIEWS_CHECK_LIBS)))
# a scan shift model, checked beside the functional ones where it is named
VIEWS_CHECK_SHIFT ?=

define views_check
	@mkdir -p $(VIEWS_CHECK_OUT)
	@echo "views check: $(VIEWS_CHECK_LEF) and $(words $(VIEWS_CHECK_LIBS)) timing models"
	@cd $(VIEWS_ROOT) && $(VIEWS_ENV) VIEWS_STEP=read VIEWS_LEF=$(VIEWS_CHECK_LEF) VIEWS_LIBS="$(strip $(VIEWS_CHECK_LIBS) $(VIEWS_CHECK_SHIFT))" \
		openroad -no_init -threads 1 -exit flow/views.tcl > $(VIEWS_CHECK_OUT)/read.log 2>&1 \
		|| { tail -n 20 $(VIEWS_CHECK_OUT)/read.log; echo "views: an open reader cannot load them"; exit 1; }
	@grep "^read back" $(VIEWS_CHECK_OUT)/read.log
	@cd $(VIEWS_ROOT) && $(VIEWS_ENV) VIEWS_STEP=check VIEWS_LEF=$(VIEWS_CHECK_LEF) VIEWS_LIBS="$(VIEWS_CHECK_PAIRS)" \
		VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_PINS=$(VIEWS_CHECK_OUT)/pins.txt VIEWS_SHIFT_LIB=$(VIEWS_CHECK_SHIFT) tclsh flow/views.tcl
endef

views-check: views $(VIEWS_NETLIST)
	$(views_check)

# the check alone, on the views that VIEWS_CHECK_LEF and VIEWS_CHECK_LIBS name
views-check-only: $(VIEWS_NETLIST)
	$(views_check)

# Each bad copy must fail the check with its own message.
VIEWS_BAD := $(VIEWS_BUILD)/bad
VIEWS_BAD_CASES := north_swap side_move clock_swap corner_copy two_corners corridor_closed supply_hidden
VIEWS_RENAME = -e 's/^\(\s*\(PIN\|END\)\) $(1)$$/\1 SWAP/' -e 's/^\(\s*\(PIN\|END\)\) $(2)$$/\1 $(3)/' \
	-e 's/^\(\s*\(PIN\|END\)\) SWAP$$/\1 $(4)/'

# two neighbouring data pins of the second stream trade places
VIEWS_BAD_EDIT_north_swap = sed -i $(call VIEWS_RENAME,stream_in1_data\[5\],stream_in1_data\[6\],stream_in1_data[5],stream_in1_data[6]) $(VIEWS_TOP).lef
VIEWS_BAD_MESSAGE_north_swap := west of the pin before it in span stream_in1
# a lookup pin trades places with a pin of the south edge
VIEWS_BAD_EDIT_side_move = sed -i $(call VIEWS_RENAME,lookup_valid,core_rst_n,lookup_valid,core_rst_n) $(VIEWS_TOP).lef
VIEWS_BAD_MESSAGE_side_move := pin lookup_valid is on the south side, not west
# the register port timed from the core clock
VIEWS_BAD_EDIT_clock_swap = sed -i 's/related_pin : "reg_clk"/related_pin : "core_clk"/' $(VIEWS_TOP)_typical.lib
VIEWS_BAD_MESSAGE_clock_swap := has arcs from {core_clk}, not reg_clk
# the slow model delivered as the fast one
VIEWS_BAD_EDIT_corner_copy = cp $(VIEWS_TOP)_slow.lib $(VIEWS_TOP)_fast.lib
VIEWS_BAD_MESSAGE_corner_copy := ps of the faster corner
# the fast model written with the slow corner loaded too
VIEWS_BAD_EDIT_two_corners = cd $(VIEWS_ROOT) && $(VIEWS_ENV) VIEWS_STEP=liberty VIEWS_CORNER="slow fast" ROUTE_ODB=$(VIEWS_ODB) \
	ROUTE_SPEF=$(VIEWS_SPEF) SDC_FILE=$(VIEWS_SDC) VIEWS_OUT=$(VIEWS_BAD)/two_corners/$(VIEWS_TOP)_fast.lib \
	$(PNR_RUN) flow/views.tcl > $(VIEWS_BAD)/two_corners/write.log 2>&1
VIEWS_BAD_MESSAGE_two_corners := core_clk, period: typical gives
# an obstruction across the monitor corridor
VIEWS_BAD_EDIT_corridor_closed = sed -i '0,/^\s*OBS/s//  OBS\n    LAYER M5 ;\n      RECT 150.0 10.0 152.0 20.0 ;/' $(VIEWS_TOP).lef
VIEWS_BAD_MESSAGE_corridor_closed := reach into the monitor corridor
# the supply straps over the square left out of the VDD pin
VIEWS_BAD_EDIT_supply_hidden = python3 $(VIEWS_ROOT)/flow/bad/hide_supply.py $(VIEWS_TOP).lef M6
VIEWS_BAD_MESSAGE_supply_hidden := VDD has no M6 pin shape over the monitor square

views-check-bad: $(addprefix views-bad-,$(VIEWS_BAD_CASES))
views-bad-%: override private THREADS = $(VIEWS_THREADS)

views-bad-%: views $(VIEWS_NETLIST)
	@rm -rf $(VIEWS_BAD)/$* && mkdir -p $(VIEWS_BAD)/$*/original
	@cp $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_BAD)/$*/original/
	@cp $(VIEWS_LEF) $(VIEWS_LIBS) $(VIEWS_BAD)/$*/
	cd $(VIEWS_BAD)/$* && $(VIEWS_BAD_EDIT_$*)
	@if diff -rq $(VIEWS_BAD)/$*/original $(VIEWS_BAD)/$* 2>/dev/null | grep -q differ; then :; \
	    else echo "bad copy $*: the edit changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory -f $(VIEWS_ROOT)/flow/views.mk views-check-only VIEWS_STAGE=$(VIEWS_STAGE) \
	    VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_CHECK_LEF=$(VIEWS_BAD)/$*/$(VIEWS_TOP).lef \
	    VIEWS_CHECK_LIBS="$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BAD)/$*/$(VIEWS_TOP)_$(corner).lib)" \
	    VIEWS_CHECK_OUT=$(VIEWS_BAD)/$* > $(VIEWS_BAD)/$*/check.log 2>&1; then \
	    echo "bad copy $*: the check passed"; exit 1; \
	elif grep -qF '$(VIEWS_BAD_MESSAGE_$*)' $(VIEWS_BAD)/$*/check.log; then \
	    echo "bad copy $*: failed, $$(grep -F '$(VIEWS_BAD_MESSAGE_$*)' $(VIEWS_BAD)/$*/check.log | head -n 1)"; \
	else \
	    echo "bad copy $*: failed for another reason"; tail -n 5 $(VIEWS_BAD)/$*/check.log; exit 1; \
	fi

# Hand-off: every view of the final layout in one folder. The abstract and the functional models
# come from the rules above, run in a work folder of the hand-off's own.
HANDOFF_BUILD ?= $(VIEWS_ROOT)/build/handoff
HANDOFF_FINAL := $(abspath $(VIEWS_STAGE)/../final)
HANDOFF_WORK := $(HANDOFF_BUILD)/work
HANDOFF_MODES := func shift
HANDOFF_SDC_CORNERS ?= slow fast
PYTHON_EXE ?= python3
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(VIEWS_TOP)_$(mode)_$(corner).sdc))
HANDOFF_NAMES := $(VIEWS_TOP).gds $(VIEWS_TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)_$(corner).lib) \
	$(VIEWS_TOP)_shift_slow.lib $(VIEWS_TOP).v $(VIEWS_TOP).spef $(HANDOFF_SDCS) $(VIEWS_TOP)_pins.txt
HANDOFF_SDC_SCRIPTS := $(VIEWS_SCRIPTS) $(VIEWS_ROOT)/scripts/write_sdc.tcl
HANDOFF_CONSTRAINTS := $(VIEWS_ROOT)/constraints/func.sdc $(VIEWS_ROOT)/constraints/shift.sdc

.PHONY: handoff handoff-views handoff-check handoff-check-only handoff-check-bad

handoff: $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_NAMES))

# the final stage's netlist, parasitics and DEF come with its GDS
$(HANDOFF_FINAL)/$(VIEWS_TOP).v $(HANDOFF_FINAL)/$(VIEWS_TOP).spef $(HANDOFF_FINAL)/$(VIEWS_TOP).def: $(HANDOFF_FINAL)/$(VIEWS_TOP).gds ;

$(HANDOFF_BUILD)/$(VIEWS_TOP).gds $(HANDOFF_BUILD)/$(VIEWS_TOP).v $(HANDOFF_BUILD)/$(VIEWS_TOP).spef: $(HANDOFF_BUILD)/%: $(HANDOFF_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

handoff-views:
	@$(MAKE) --no-print-directory -f $(VIEWS_ROOT)/flow/views.mk views VIEWS_BUILD=$(HANDOFF_WORK) \
		VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_CORNERS="$(VIEWS_CORNERS)"

$(addprefix $(HANDOFF_BUILD)/,$(VIEWS_TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)_$(corner).lib)): handoff-views
	@if ! cmp -s $(HANDOFF_WORK)/$(@F) $@; then cp $(HANDOFF_WORK)/$(@F) $@; echo "hand-off: $@"; fi

$(HANDOFF_BUILD)/$(VIEWS_TOP)_pins.txt: $(HANDOFF_BUILD)/$(VIEWS_TOP).lef $(VIEWS_ROOT)/scripts/pin_table.py
	python3 $(VIEWS_ROOT)/scripts/pin_table.py --lef $< --out $@

# scan shift model at the slow corner, without port drivers as for the functional ones
$(HANDOFF_WORK)/shift_model.sdc: $(VIEWS_ROOT)/constraints/shift.sdc
	@mkdir -p $(@D)
	sed '/^\s*set_driving_cell/d' $< > $@.new
	@if grep -q set_driving_cell $@.new; then echo "hand-off: set_driving_cell left in $@"; rm $@.new; exit 1; fi
	@mv $@.new $@

$(HANDOFF_WORK)/shift.sha: $(VIEWS_ODB) $(VIEWS_SPEF) $(HANDOFF_WORK)/shift_model.sdc $(VIEWS_SCRIPTS) FORCE
	$(call views_stamp,shift slow $(VIEWS_ODB))

$(HANDOFF_BUILD)/$(VIEWS_TOP)_shift_slow.lib: $(HANDOFF_WORK)/shift.sha
	@echo "shift timing model: $(HANDOFF_WORK)/shift.log"
	@cd $(VIEWS_ROOT) && $(VIEWS_ENV) VIEWS_STEP=liberty VIEWS_CORNER=slow VIEWS_LIBRARY=$(VIEWS_TOP)_shift_slow \
		ROUTE_ODB=$(VIEWS_ODB) ROUTE_SPEF=$(VIEWS_SPEF) SDC_FILE=$(HANDOFF_WORK)/shift_model.sdc VIEWS_OUT=$@.new \
		$(PNR_RUN) flow/views.tcl > $(HANDOFF_WORK)/shift.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/shift.log; echo "shift timing model failed"; exit 1; }
	@mv $@.new $@

# standalone constraints, one session for each mode and corner
$(HANDOFF_WORK)/sdc_%.sha: $(VIEWS_ODB) $(VIEWS_SPEF) $(HANDOFF_CONSTRAINTS) $(HANDOFF_SDC_SCRIPTS) FORCE
	$(call views_stamp,$* $(VIEWS_ODB))

handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_BUILD)/$(VIEWS_TOP)_%.sdc: $(HANDOFF_WORK)/sdc_%.sha
	@echo "standalone constraints, $*: $(HANDOFF_WORK)/sdc_$*.log"
	@cd $(VIEWS_ROOT) && $(VIEWS_ENV) VIEWS_CORNER=$(call handoff_corner,$*) SDC_MODE=$(call handoff_mode,$*) \
		SDC_SOURCE=constraints/$(call handoff_mode,$*).sdc SDC_OUT=$@ ROUTE_ODB=$(VIEWS_ODB) ROUTE_SPEF=$(VIEWS_SPEF) \
		$(PNR_RUN) scripts/write_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/sdc_$*.log; echo "standalone constraints $* failed"; exit 1; }

# the layout timed with the signed-off constraints, for comparison with the standalone ones
$(HANDOFF_WORK)/timing_%_signed.txt: $(HANDOFF_WORK)/sdc_%.sha
	@echo "signed-off timing, $*: $(HANDOFF_WORK)/timing_$*_signed.log"
	@cd $(VIEWS_ROOT) && $(VIEWS_ENV) VIEWS_STEP=timing VIEWS_CORNER=$(call handoff_corner,$*) \
		SDC_FILE=constraints/$(call handoff_mode,$*).sdc VIEWS_OUT=$@ ROUTE_ODB=$(VIEWS_ODB) ROUTE_SPEF=$(VIEWS_SPEF) \
		$(PNR_RUN) flow/views.tcl > $(HANDOFF_WORK)/timing_$*_signed.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/timing_$*_signed.log; echo "signed-off timing $* failed"; exit 1; }

.SECONDARY: $(HANDOFF_WORK)/shift.sha $(foreach name,$(basename $(HANDOFF_SDCS)),$(HANDOFF_WORK)/sdc_$(subst $(VIEWS_TOP)_,,$(name)).sha)
HANDOFF_SIGNED := $(foreach name,$(basename $(HANDOFF_SDCS)),$(HANDOFF_WORK)/timing_$(subst $(VIEWS_TOP)_,,$(name))_signed.txt)
$(HANDOFF_BUILD)/$(VIEWS_TOP)_shift_slow.lib $(addprefix $(HANDOFF_BUILD)/,$(HANDOFF_SDCS)) $(HANDOFF_SIGNED): \
	override private THREADS = $(VIEWS_THREADS)
handoff-check handoff-check-only: override private THREADS = $(VIEWS_THREADS)

# Read every view back against the final layout. Each part runs even after another has failed.
HANDOFF_CHECK_DIR ?= $(HANDOFF_BUILD)
HANDOFF_CHECK_OUT ?= $(HANDOFF_BUILD)/check
HANDOFF_CHECKER = python3 $(VIEWS_ROOT)/scripts/check_handoff.py

# The slow models' core_clk minimum period must leave the 10 ps of the period that sign-off holds as
# margin, and no path inside the block may fail on the shipped netlist and parasitics, both at the
# speed grade's core period.
HANDOFF_PERIOD ?= $(or $(CORE_PERIOD),800)
HANDOFF_PERIOD_MARGIN ?= 10

# $(1) the folder of the views, $(2) the grade's core period
handoff_period_item = $(HANDOFF_CHECKER) period --grade $(2) --margin $(HANDOFF_PERIOD_MARGIN) \
	--libs $(1)/$(VIEWS_TOP)_slow.lib --optional-libs $(1)/$(VIEWS_TOP)_shift_slow.lib

# $(1) the folder of the views, $(2) the grade's core period, $(3) the output folder. One session for
# each standalone SDC; the shell variable failed collects the sets that fail.
define handoff_internal_item
for name in $(basename $(HANDOFF_SDCS)); do \
	    set=$${name#$(VIEWS_TOP)_}; mode=$${set%_*}; corner=$${set#*_}; \
	    rm -f $(3)/internal_$$set.txt; \
	    if $(VIEWS_ENV) CORE_PERIOD=$(2) VIEWS_CORNER=$$corner SDC_FILE=$(1)/$$name.sdc HANDOFF_NETLIST=$(1)/$(VIEWS_TOP).v \
	        HANDOFF_SPEF=$(1)/$(VIEWS_TOP).spef SUMMARY_OUT=$(3)/internal_$$set.txt \
	        $(PNR_RUN) scripts/internal_slack.tcl > $(3)/internal_$$set.log 2>&1; then \
	        $(HANDOFF_CHECKER) internal --label "$$mode $$corner" --mode $$mode --grade $(2) \
	            --summary $(3)/internal_$$set.txt || failed="$$failed $$set.internal"; \
	    else tail -n 5 $(3)/internal_$$set.log; echo "FAIL internal $$mode $$corner: the shipped netlist and parasitics cannot be timed"; \
	        failed="$$failed $$set.internal"; fi; \
	done
endef

define handoff_check
	@mkdir -p $(HANDOFF_CHECK_OUT)
	@echo "hand-off check: $(HANDOFF_CHECK_DIR)"
	@cd $(VIEWS_ROOT) && failed=""; \
	$(MAKE) --no-print-directory -f $(VIEWS_ROOT)/flow/views.mk views-check-only VIEWS_STAGE=$(VIEWS_STAGE) \
	    VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_CHECK_LEF=$(HANDOFF_CHECK_DIR)/$(VIEWS_TOP).lef \
	    VIEWS_CHECK_LIBS="$(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_CHECK_DIR)/$(VIEWS_TOP)_$(corner).lib)" \
	    VIEWS_CHECK_SHIFT=$(HANDOFF_CHECK_DIR)/$(VIEWS_TOP)_shift_slow.lib VIEWS_CHECK_OUT=$(HANDOFF_CHECK_OUT)/views \
	    || failed="$$failed abstract-and-models"; \
	$(HANDOFF_CHECKER) reset --libs $(foreach corner,$(VIEWS_CORNERS),$(HANDOFF_CHECK_DIR)/$(VIEWS_TOP)_$(corner).lib) \
	    $(HANDOFF_CHECK_DIR)/$(VIEWS_TOP)_shift_slow.lib --sdcs $(addprefix $(HANDOFF_CHECK_DIR)/,$(HANDOFF_SDCS)) \
	    || failed="$$failed reset-release"; \
	$(PYTHON_EXE) scripts/check_handoff.py gds --gds $(HANDOFF_CHECK_DIR)/$(VIEWS_TOP).gds \
	    --reference $(HANDOFF_FINAL)/$(VIEWS_TOP).gds --def $(HANDOFF_FINAL)/$(VIEWS_TOP).def || failed="$$failed gds"; \
	$(HANDOFF_CHECKER) netlist --netlist $(HANDOFF_CHECK_DIR)/$(VIEWS_TOP).v --reference $(VIEWS_NETLIST) \
	    --def $(HANDOFF_FINAL)/$(VIEWS_TOP).def || failed="$$failed netlist"; \
	$(HANDOFF_CHECKER) spef --spef $(HANDOFF_CHECK_DIR)/$(VIEWS_TOP).spef --reference $(VIEWS_SPEF) || failed="$$failed spef"; \
	python3 scripts/pin_table.py --check $(HANDOFF_CHECK_DIR)/$(VIEWS_TOP)_pins.txt --lef $(HANDOFF_CHECK_DIR)/$(VIEWS_TOP).lef \
	    --netlist $(VIEWS_NETLIST) --settings flow/settings.tcl || failed="$$failed pin-table"; \
	for name in $(basename $(HANDOFF_SDCS)); do \
	    set=$${name#$(VIEWS_TOP)_}; mode=$${set%_*}; corner=$${set#*_}; \
	    if $(VIEWS_ENV) VIEWS_STEP=timing VIEWS_CORNER=$$corner SDC_FILE=$(HANDOFF_CHECK_DIR)/$$name.sdc \
	        VIEWS_OUT=$(HANDOFF_CHECK_OUT)/timing_$$set.txt ROUTE_ODB=$(VIEWS_ODB) ROUTE_SPEF=$(VIEWS_SPEF) \
	        $(PNR_RUN) flow/views.tcl > $(HANDOFF_CHECK_OUT)/timing_$$set.log 2>&1; then \
	        $(HANDOFF_CHECKER) sdc --label "$$mode $$corner" --sdc $(HANDOFF_CHECK_DIR)/$$name.sdc \
	            --signed $(HANDOFF_WORK)/timing_$${set}_signed.txt --standalone $(HANDOFF_CHECK_OUT)/timing_$$set.txt \
	            || failed="$$failed $$set.sdc"; \
	    else tail -n 5 $(HANDOFF_CHECK_OUT)/timing_$$set.log; echo "FAIL $$mode $$corner: the standalone constraints cannot be timed"; \
	        failed="$$failed $$set.sdc"; fi; \
	done; \
	$(call handoff_period_item,$(HANDOFF_CHECK_DIR),$(HANDOFF_PERIOD)) || failed="$$failed model-period"; \
	$(call handoff_internal_item,$(HANDOFF_CHECK_DIR),$(HANDOFF_PERIOD),$(HANDOFF_CHECK_OUT)); \
	if [ -n "$$failed" ]; then echo "hand-off check: failed in$$failed"; exit 1; fi; \
	echo "hand-off check: pass"
endef

handoff-check: handoff $(VIEWS_NETLIST) $(HANDOFF_SIGNED)
	$(handoff_check)

# the check alone, on the folder that HANDOFF_CHECK_DIR names
handoff-check-only: $(VIEWS_NETLIST) $(HANDOFF_SIGNED)
	$(handoff_check)

# Each bad copy must fail the hand-off check with its own message. A bad copy links every view of
# the hand-off but the one that it spoils.
HANDOFF_BAD := $(HANDOFF_BUILD)/bad
HANDOFF_BAD_CASES := gds_truncated gds_renamed netlist_port spef_net spef_header sdc_func_slow_delay \
	sdc_func_fast_source sdc_shift_slow_source sdc_shift_fast_delay shift_clock pin_swap reset_arcs reset_arc_names \
	sdc_reset_delay period_arc

# the GDS cut off halfway
HANDOFF_BAD_FILE_gds_truncated := $(VIEWS_TOP).gds
HANDOFF_BAD_EDIT_gds_truncated = head -c $$(($$(stat -c %s $(HANDOFF_BUILD)/$(VIEWS_TOP).gds) / 2)) $(HANDOFF_BUILD)/$(VIEWS_TOP).gds > $(VIEWS_TOP).gds
HANDOFF_BAD_MESSAGE_gds_truncated := the GDS cannot be read
# a cell of the layout under another name
HANDOFF_BAD_FILE_gds_renamed := $(VIEWS_TOP).gds
HANDOFF_BAD_EDIT_gds_renamed = $(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); layout.read("$(VIEWS_TOP).gds"); \
	layout.cell("INVx2_ASAP7_75t_L").name = "INVx2_OLD"; layout.write("$(VIEWS_TOP).gds")'
HANDOFF_BAD_MESSAGE_gds_renamed := cell INVx2_ASAP7_75t_L: 0 instances in the GDS
# a port left out of the netlist
HANDOFF_BAD_FILE_netlist_port := $(VIEWS_TOP).v
HANDOFF_BAD_EDIT_netlist_port = sed -i '/^\s*input learn_valid;/d' $(VIEWS_TOP).v
HANDOFF_BAD_MESSAGE_netlist_port := port learn_valid of the final layout is missing from the netlist
# the first net's parasitics left out
HANDOFF_BAD_FILE_spef_net := $(VIEWS_TOP).spef
HANDOFF_BAD_EDIT_spef_net = awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' \
	$(HANDOFF_BUILD)/$(VIEWS_TOP).spef > $(VIEWS_TOP).spef
HANDOFF_BAD_MESSAGE_spef_net := has no parasitics in the SPEF
# parasitics of another design
HANDOFF_BAD_FILE_spef_header := $(VIEWS_TOP).spef
HANDOFF_BAD_EDIT_spef_header = sed -i 's/^\*DESIGN "$(VIEWS_TOP)"/*DESIGN "$(VIEWS_TOP)_old"/' $(VIEWS_TOP).spef
HANDOFF_BAD_MESSAGE_spef_header := SPEF header names the design
# the lookup inputs' setup delay moved
HANDOFF_BAD_FILE_sdc_func_slow_delay := $(VIEWS_TOP)_func_slow.sdc
HANDOFF_BAD_EDIT_sdc_func_slow_delay = sed -i 's/^\(set_input_delay -clock core_clk -max \)[-0-9.]* \($$lookup_inputs\)$$/\1700.000 \2/' $(VIEWS_TOP)_func_slow.sdc
HANDOFF_BAD_MESSAGE_sdc_func_slow_delay := func slow: 
HANDOFF_BAD_MESSAGE2_sdc_func_slow_delay := inputs differ in setup slack
# the sign-off SDC procedures sourced again
HANDOFF_BAD_FILE_sdc_func_fast_source := $(VIEWS_TOP)_func_fast.sdc
HANDOFF_BAD_EDIT_sdc_func_fast_source = sed -i '3i source /opt/signoff/sdc.tcl' $(VIEWS_TOP)_func_fast.sdc
HANDOFF_BAD_MESSAGE_sdc_func_fast_source := func fast: line 3 sources another file
HANDOFF_BAD_FILE_sdc_shift_slow_source := $(VIEWS_TOP)_shift_slow.sdc
HANDOFF_BAD_EDIT_sdc_shift_slow_source = sed -i '3i source /opt/signoff/sdc.tcl' $(VIEWS_TOP)_shift_slow.sdc
HANDOFF_BAD_MESSAGE_sdc_shift_slow_source := shift slow: line 3 sources another file
# the register port's hold delay moved
HANDOFF_BAD_FILE_sdc_shift_fast_delay := $(VIEWS_TOP)_shift_fast.sdc
HANDOFF_BAD_EDIT_sdc_shift_fast_delay = sed -i 's/^\(set_input_delay -clock reg_clk -min \)[-0-9.]* \($$register_inputs\)$$/\1-200.000 \2/' $(VIEWS_TOP)_shift_fast.sdc
HANDOFF_BAD_MESSAGE_sdc_shift_fast_delay := shift fast: 
HANDOFF_BAD_MESSAGE2_sdc_shift_fast_delay := inputs differ in hold slack
# the register chain's scan output timed from the core clock in the shift model
HANDOFF_BAD_FILE_shift_clock := $(VIEWS_TOP)_shift_slow.lib
HANDOFF_BAD_EDIT_shift_clock = sed -i '/pin("scan_out\[15\]")/,/^    }/s/related_pin : "reg_clk"/related_pin : "core_clk"/' $(VIEWS_TOP)_shift_slow.lib
HANDOFF_BAD_MESSAGE_shift_clock := shift: pin scan_out[15] has arcs from {core_clk}, not reg_clk
# the typical model without the arcs of the core reset's release
HANDOFF_BAD_FILE_reset_arcs := $(VIEWS_TOP)_typical.lib
HANDOFF_BAD_EDIT_reset_arcs = sed -i '/^\s*pin("core_rst_n")/,/^    }$$/{/^\s*timing()/,/^      }$$/d}' $(VIEWS_TOP)_typical.lib
HANDOFF_BAD_MESSAGE_reset_arcs := arles_l2t_typical.lib: core_rst_n has no recovery_rising arc from core_clk (its arcs: none)
# the shift model with the release as setup and hold, as the writer gives it
HANDOFF_BAD_FILE_reset_arc_names := $(VIEWS_TOP)_shift_slow.lib
HANDOFF_BAD_EDIT_reset_arc_names = sed -i '/^\s*pin("core_rst_n")/,/^    }$$/{s/recovery_rising/setup_rising/;s/removal_rising/hold_rising/}' \
	$(VIEWS_TOP)_shift_slow.lib
HANDOFF_BAD_MESSAGE_reset_arc_names := arles_l2t_shift_slow.lib: core_rst_n has no removal_rising arc from core_clk
# the core reset's input delays left out of a standalone SDC
HANDOFF_BAD_FILE_sdc_reset_delay := $(VIEWS_TOP)_func_slow.sdc
HANDOFF_BAD_EDIT_sdc_reset_delay = sed -i '/^set_input_delay .*\[get_ports core_rst_n\]$$/d' $(VIEWS_TOP)_func_slow.sdc
HANDOFF_BAD_MESSAGE_sdc_reset_delay := arles_l2t_func_slow.sdc: core_rst_n has no -max input delay from the falling edge of core_clk
# two neighbouring rows of a north span trade places
HANDOFF_BAD_FILE_pin_swap := $(VIEWS_TOP)_pins.txt
HANDOFF_BAD_EDIT_pin_swap = sed -i '/^stream_in1_data\[5\]\t/{h;d};/^stream_in1_data\[6\]\t/G' $(VIEWS_TOP)_pins.txt
HANDOFF_BAD_MESSAGE_pin_swap := pin stream_in1_data[6] is number 97 on the north edge where row order gives 96
# the slow model without the minimum period of core_clk
HANDOFF_BAD_FILE_period_arc := $(VIEWS_TOP)_slow.lib
HANDOFF_BAD_EDIT_period_arc = sed -i '/^\s*pin("core_clk")/,/^    }$$/{/timing_type : minimum_period;/d}' $(VIEWS_TOP)_slow.lib
HANDOFF_BAD_MESSAGE_period_arc := period: arles_l2t_slow.lib has no minimum_period arc on core_clk

handoff-check-bad: $(addprefix handoff-bad-,$(HANDOFF_BAD_CASES))
	@$(MAKE) --no-print-directory -f $(VIEWS_ROOT)/flow/views.mk views-check-bad VIEWS_BUILD=$(HANDOFF_WORK) \
		VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_CORNERS="$(VIEWS_CORNERS)"

handoff-bad-%: handoff $(VIEWS_NETLIST) $(HANDOFF_SIGNED)
	@rm -rf $(HANDOFF_BAD)/$* && mkdir -p $(HANDOFF_BAD)/$*
	@for name in $(HANDOFF_NAMES); do ln -s $(HANDOFF_BUILD)/$$name $(HANDOFF_BAD)/$*/$$name; done
	@rm $(HANDOFF_BAD)/$*/$(HANDOFF_BAD_FILE_$*) && cp $(HANDOFF_BUILD)/$(HANDOFF_BAD_FILE_$*) $(HANDOFF_BAD)/$*/
	cd $(HANDOFF_BAD)/$* && $(HANDOFF_BAD_EDIT_$*)
	@if cmp -s $(HANDOFF_BUILD)/$(HANDOFF_BAD_FILE_$*) $(HANDOFF_BAD)/$*/$(HANDOFF_BAD_FILE_$*); then \
	    echo "bad copy $*: the edit changed nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory -f $(VIEWS_ROOT)/flow/views.mk handoff-check-only VIEWS_STAGE=$(VIEWS_STAGE) \
	    VIEWS_CORNERS="$(VIEWS_CORNERS)" HANDOFF_BUILD=$(HANDOFF_BUILD) HANDOFF_CHECK_DIR=$(HANDOFF_BAD)/$* \
	    HANDOFF_CHECK_OUT=$(HANDOFF_BAD)/$*/check > $(HANDOFF_BAD)/$*/check.log 2>&1; then \
	    echo "bad copy $*: the check passed"; exit 1; \
	elif grep -F '$(HANDOFF_BAD_MESSAGE_$*)' $(HANDOFF_BAD)/$*/check.log | grep -qF '$(HANDOFF_BAD_MESSAGE2_$*)'; then \
	    echo "bad copy $*: failed, $$(grep -F '$(HANDOFF_BAD_MESSAGE_$*)' $(HANDOFF_BAD)/$*/check.log | grep -F '$(HANDOFF_BAD_MESSAGE2_$*)' | head -n 1)"; \
	else \
	    echo "bad copy $*: failed for another reason"; grep FAIL $(HANDOFF_BAD)/$*/check.log | head -n 5; exit 1; \
	fi

# Release 1.5's views fail the period and internal-path items at the 1.25 GHz grade: its slow model
# gives core_clk 802.9 ps, and its shipped parasitics time one register-to-register path at -2.9 ps.
# Its hand-off folder is read in place; RELEASE_1_5_HANDOFF names it where it was built elsewhere.
RELEASE_1_5_HANDOFF ?= $(VIEWS_ROOT)/build/release_1_5/handoff
RELEASE_1_5_PERIOD := 800
HANDOFF_RELEASE_BAD := handoff-bad-model-period handoff-bad-internal-path
HANDOFF_BAD_MESSAGE_model_period := FAIL period: arles_l2t_slow.lib core_clk minimum period 802.9 ps > 790.0 ps
HANDOFF_BAD_MESSAGE_internal_path := FAIL internal func slow: setup -2.9 ps from u_registers.mirror_error_event[3]

# $(1) the case, $(2) the commands that must fail with the case's message
define handoff_release_bad
	@rm -rf $(HANDOFF_BAD)/$(1) && mkdir -p $(HANDOFF_BAD)/$(1)
	@test -f $(RELEASE_1_5_HANDOFF)/$(VIEWS_TOP).spef || { echo "bad case $(1): no Release 1.5 hand-off in $(RELEASE_1_5_HANDOFF)"; exit 1; }
	@cd $(VIEWS_ROOT) && if ( $(2) ) > $(HANDOFF_BAD)/$(1)/check.log 2>&1; then \
	    echo "bad case $(1): the check passed"; exit 1; \
	elif grep -qF '$(HANDOFF_BAD_MESSAGE_$(1))' $(HANDOFF_BAD)/$(1)/check.log; then \
	    echo "bad case $(1): failed, $$(grep -F '$(HANDOFF_BAD_MESSAGE_$(1))' $(HANDOFF_BAD)/$(1)/check.log | head -n 1)"; \
	else \
	    echo "bad case $(1): failed for another reason"; grep FAIL $(HANDOFF_BAD)/$(1)/check.log | head -n 5; exit 1; \
	fi
endef

.PHONY: $(HANDOFF_RELEASE_BAD)
handoff-check-bad: $(HANDOFF_RELEASE_BAD)
$(HANDOFF_RELEASE_BAD): override private THREADS = $(VIEWS_THREADS)

handoff-bad-model-period:
	$(call handoff_release_bad,model_period,$(call handoff_period_item,$(RELEASE_1_5_HANDOFF),$(RELEASE_1_5_PERIOD)))

handoff-bad-internal-path:
	$(call handoff_release_bad,internal_path,failed=""; $(call handoff_internal_item,$(RELEASE_1_5_HANDOFF),$(RELEASE_1_5_PERIOD),$(HANDOFF_BAD)/internal_path); [ -z "$$failed" ])

# The hand-off abstract's outline and pins and the pin table against Release 1.2's, which the chip
# keeps. The obstructions are drawn from the layout's own shapes and are listed, not compared.
RELEASED_ABSTRACT ?= $(VIEWS_ROOT)/flow/release_1_2
ABSTRACT_BAD_PIN ?= learn_key[5]
ABSTRACT_TRACK ?= 0.048

.PHONY: handoff-compare handoff-compare-bad
handoff-compare: $(HANDOFF_BUILD)/$(VIEWS_TOP).lef
	python3 $(VIEWS_ROOT)/scripts/compare_abstract.py --lef $< --reference $(RELEASED_ABSTRACT)

# a copy of the abstract with one pin moved by an M4 track must fail
handoff-compare-bad: $(HANDOFF_BUILD)/$(VIEWS_TOP).lef
	@mkdir -p $(HANDOFF_BUILD)/bad_abstract
	@awk -v pin='$(ABSTRACT_BAD_PIN)' -v track=$(ABSTRACT_TRACK) '$$1 == "PIN" { inside = ($$2 == pin) } \
	    inside && !moved && $$1 == "RECT" { $$3 = sprintf("%.3f", $$3 + track); $$5 = sprintf("%.3f", $$5 + track); \
	    $$0 = "        " $$0; moved = 1 } { print } END { if (!moved) exit 1 }' $< > $(HANDOFF_BUILD)/bad_abstract/$(VIEWS_TOP).lef
	@if python3 $(VIEWS_ROOT)/scripts/compare_abstract.py --lef $(HANDOFF_BUILD)/bad_abstract/$(VIEWS_TOP).lef \
	    --reference $(RELEASED_ABSTRACT) > $(HANDOFF_BUILD)/bad_abstract/log.txt 2>&1; then \
	    echo "the abstract compare passed a pin moved by a track"; exit 1; \
	else grep "^abstract compare:" $(HANDOFF_BUILD)/bad_abstract/log.txt; \
	    echo "the abstract compare failed on $(ABSTRACT_BAD_PIN) moved by a track, as it must"; fi

# The hand-off timing models against Release 1.6's, which are kept as a table of their arcs. Every arc
# that moved by more than 2 ps is listed. The compare fails on the core clock's minimum period: the slow
# model's over the grade's period less the sign-off margin, or a typical or fast one more than 1 ps over
# Release 1.6's.
RELEASE_1_6_MODELS := $(VIEWS_ROOT)/flow/release_1_6_models.tsv
MODELS_MOVED ?= 2
MODELS_PERIOD_TOLERANCE ?= 1
MODELS_CORNERS := $(VIEWS_CORNERS) shift_slow

# $(1) the folder of the models, $(2) the grade's core period
compare_models = python3 $(VIEWS_ROOT)/scripts/compare_views.py \
	--after $(foreach corner,$(MODELS_CORNERS),$(corner)=$(1)/$(VIEWS_TOP)_$(corner).lib) \
	--release "Release 1.6" $(RELEASE_1_6_MODELS) --period-release "Release 1.6" --grade $(2) \
	--margin $(HANDOFF_PERIOD_MARGIN) --moved $(MODELS_MOVED) --period-tolerance $(MODELS_PERIOD_TOLERANCE)

.PHONY: handoff-compare-models handoff-compare-models-bad release-1-6-models-table
handoff-compare-models: $(foreach corner,$(MODELS_CORNERS),$(HANDOFF_BUILD)/$(VIEWS_TOP)_$(corner).lib)
	$(call compare_models,$(HANDOFF_BUILD),$(HANDOFF_PERIOD))

# the table of Release 1.6's models, from its hand-off folder as built at its commit
RELEASE_1_6_HANDOFF ?= $(VIEWS_ROOT)/build/release_1_6/handoff
release-1-6-models-table:
	python3 $(VIEWS_ROOT)/scripts/compare_views.py --table-out $(RELEASE_1_6_MODELS) --label "Release 1.6" \
		--models $(foreach corner,$(MODELS_CORNERS),$(corner)=$(RELEASE_1_6_HANDOFF)/$(VIEWS_TOP)_$(corner).lib)

# Each bad set of models must fail the compare with its own message: Release 1.5's own at the 1.25 GHz
# grade, and the hand-off's with the slow model delivered as the typical one.
MODELS_BAD := $(HANDOFF_BUILD)/bad_models
MODELS_BAD_CASES := release_1_5 typical_slow
MODELS_BAD_DIR_release_1_5 = $(RELEASE_1_5_HANDOFF)
MODELS_BAD_PERIOD_release_1_5 = $(RELEASE_1_5_PERIOD)
MODELS_BAD_MESSAGE_release_1_5 := FAIL slow: core_clk minimum period 802.9 ps > 790.0 ps
MODELS_BAD_DIR_typical_slow = $(MODELS_BAD)/typical_slow
MODELS_BAD_PERIOD_typical_slow = $(HANDOFF_PERIOD)
MODELS_BAD_MESSAGE_typical_slow := FAIL typical: core_clk minimum period

handoff-compare-models-bad: $(addprefix models-bad-,$(MODELS_BAD_CASES))
models-bad-%: $(foreach corner,$(MODELS_CORNERS),$(HANDOFF_BUILD)/$(VIEWS_TOP)_$(corner).lib)
	@rm -rf $(MODELS_BAD)/$* && mkdir -p $(MODELS_BAD)/$*
	@if [ $* = typical_slow ]; then cp $(foreach corner,$(MODELS_CORNERS),$(HANDOFF_BUILD)/$(VIEWS_TOP)_$(corner).lib) $(MODELS_BAD)/$*/ \
	    && cp $(HANDOFF_BUILD)/$(VIEWS_TOP)_slow.lib $(MODELS_BAD)/$*/$(VIEWS_TOP)_typical.lib; fi
	@if $(call compare_models,$(MODELS_BAD_DIR_$*),$(MODELS_BAD_PERIOD_$*)) > $(MODELS_BAD)/$*/compare.log 2>&1; then \
	    echo "bad models $*: the compare passed"; exit 1; \
	elif grep -qF '$(MODELS_BAD_MESSAGE_$*)' $(MODELS_BAD)/$*/compare.log; then \
	    echo "bad models $*: failed, $$(grep -F '$(MODELS_BAD_MESSAGE_$*)' $(MODELS_BAD)/$*/compare.log | head -n 1)"; \
	else \
	    echo "bad models $*: failed for another reason"; tail -n 5 $(MODELS_BAD)/$*/compare.log; exit 1; \
	fi
