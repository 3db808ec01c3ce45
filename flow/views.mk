VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(origin PNR_RUN),undefined)
include $(VIEWS_ROOT)/tools/tools.mk
endif

# the final stage that the views are written from; its folder holds the database, netlist and parasitics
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

define views_check
	@mkdir -p $(VIEWS_CHECK_OUT)
	@echo "views check: $(VIEWS_CHECK_LEF) and $(words $(VIEWS_CHECK_LIBS)) timing models"
	@cd $(VIEWS_ROOT) && $(VIEWS_ENV) VIEWS_STEP=read VIEWS_LEF=$(VIEWS_CHECK_LEF) VIEWS_LIBS="$(VIEWS_CHECK_LIBS)" \
		openroad -no_init -threads 1 -exit flow/views.tcl > $(VIEWS_CHECK_OUT)/read.log 2>&1 \
		|| { tail -n 20 $(VIEWS_CHECK_OUT)/read.log; echo "views: an open reader cannot load them"; exit 1; }
	@grep "^read back" $(VIEWS_CHECK_OUT)/read.log
	@cd $(VIEWS_ROOT) && $(VIEWS_ENV) VIEWS_STEP=check VIEWS_LEF=$(VIEWS_CHECK_LEF) VIEWS_LIBS="$(VIEWS_CHECK_PAIRS)" \
		VIEWS_NETLIST=$(VIEWS_NETLIST) VIEWS_PINS=$(VIEWS_CHECK_OUT)/pins.txt tclsh flow/views.tcl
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
