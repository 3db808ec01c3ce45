# Metal-only ECO of the released layout: the changed RTL is synthesized as the flow does, its changed
# next-state logic is mapped onto free spare cells, and the routed database is rewired in metal alone.
# The flow no longer includes this file. It runs as Release 1.6 ran it, at commit 2aa4d27.
ECO_BUILD ?= $(FLOW_ROOT)/build/metal_eco
ECO_BASE ?= $(FLOW_BUILD)
ECO_RTL_DIR ?=
include $(FLOW_ROOT)/eco/eco.mk
# a trial names its own folder; else the RTL files that the ECO's patches change, in the patched copy
ECO_RTL_FILES ?= $(if $(ECO_RTL_DIR),$(wildcard $(ECO_RTL_DIR)/*.sv $(ECO_RTL_DIR)/*.v),\
	$(addprefix $(ECO_COPY)/,$(filter rtl/%,$(ECO_PATCHED))))
ECO_SPARES ?= spare_*
ECO_HOLD ?= scan_en=0 scan_mode=0
ECO_IGNORE ?= port scan_out*
# the routing layers of the changed nets; pin access may still use M1
ECO_LAYERS ?= M2-M3
ECO_CHANGED := $(abspath $(ECO_RTL_FILES))
ECO_RTL := $(foreach file,$(RTL_FILES),$(or $(filter %/$(notdir $(file)),$(ECO_CHANGED)),$(file)))
ECO_UNMATCHED := $(filter-out $(addprefix %/,$(notdir $(RTL_FILES))),$(ECO_CHANGED))
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
	$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

ECO_SYNTH_OUT := $(ECO_BUILD)/synth/$(DESIGN_TOP).v
ECO_BASE_OUT := $(ECO_BUILD)/base/$(DESIGN_TOP).odb
ECO_EDITS := $(ECO_BUILD)/patch/edits.tcl
ECO_ROUTE_OUT := $(ECO_BUILD)/route/$(DESIGN_TOP).odb
ECO_GDS := $(ECO_BUILD)/final/$(DESIGN_TOP).gds
ECO_RECORD := $(ECO_BUILD)/record.txt

ECO_BLOCKS := fakeram_256x128 fakeram7_256x32

.PHONY: metal-eco metal-eco-moved-wire-bad metal-eco-drive-bad
metal-eco: $(ECO_RECORD)

# each stage keeps its own run time in seconds
define eco_stage
	@echo "$(1): $(@D)/log.txt"
	@start=$$(date +%s.%N); $(2) > $(@D)/log.txt 2>&1 || { tail -n 40 $(@D)/log.txt; echo "$(1) failed"; exit 1; }; \
	    echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f\n", $$2 - $$1}' > $(@D)/seconds
endef

# The released routed database, its netlist and DEF are copied, so that the release stays untouched.
# The stamp names the DEF and netlist, which have no rule, so that no flow stage is ever run again.
$(ECO_BUILD)/base/inputs.sha: $(addprefix $(ECO_BASE)/eco/$(DESIGN_TOP).,v def) FORCE
	$(call write_stamp,period $(CORE_PERIOD))

$(ECO_BASE_OUT): $(ECO_BUILD)/base/inputs.sha
	@for kind in odb v def; do cp $(ECO_BASE)/eco/$(DESIGN_TOP).$$kind $(@D)/; done

# each changed file replaces the design's file of the same name
$(ECO_BUILD)/synth/inputs.sha: $(ECO_RTL) $(SDC_FUNC) $(TOOLS_DIR)/synth.tcl FORCE
	@if [ -z "$(ECO_CHANGED)" ]; then echo "no changed RTL: the ECO's patches change no RTL file, and no ECO_RTL_DIR or ECO_RTL_FILES is given"; exit 1; fi
	@if [ -n "$(ECO_UNMATCHED)" ]; then echo "not a file of the design: $(ECO_UNMATCHED)"; exit 1; fi
	$(call write_stamp,depth $(WRITE_QUEUE_DEPTH) period $(CORE_PERIOD))

$(ECO_SYNTH_OUT): $(ECO_BUILD)/synth/inputs.sha
	@rm -rf $(@D)/stages $(@D)/hints
	$(call eco_stage,synthesis of the changed RTL,RTL_FILES="$(ECO_RTL)" SDC_FILE=$(SDC_FUNC) SYNTH_DIR=$(@D) $(SYNTH_RUN))

ECO_REGISTER_PLACE ?= readers-inputs
# read the registers' outputs that the patch takes through spare buffers beside them
ECO_BUFFER_REGISTERS ?= yes
# Spare flops named for new registers (REGISTER=SPARE), where the nearest one by place is not the
# best. The flags take Release 1.5's spare flops: with the flags' set terms read from the events' own
# enables, the nearest flops by place leave a long net of the patch with no free spare buffer beside
# its driver, and the patch step stops at its rules of drive.
ECO_REGISTER_SPARES ?= u_registers.mirror_error=spare_mid_2_dff u_registers.stream_drop=spare_bank6_2_dff
# Rules of drive, in place of the buffering above: a register output is read at a buffer of its net
# or at a spare buffer within ECO_BESIDE_UM of it, and a patch net estimated over ECO_LONG_NET_FF is
# driven by a spare buffer within ECO_BESIDE_UM of its driver; the patch step fails where it cannot.
ECO_DRIVE_RULES ?= yes
ECO_BESIDE_UM ?= 5
ECO_LONG_NET_FF ?= 5
ECO_PATCH = python3 $(FLOW_ROOT)/scripts/eco_patch.py --liberty $(ECO_LIBERTY) --blocks $(ECO_BLOCKS) --hold $(ECO_HOLD) \
	--ignore '$(ECO_IGNORE)' --spares '$(ECO_SPARES)' --remap '$(ECO_REMAP_RUN)' --register-place $(ECO_REGISTER_PLACE) $(if $(filter yes,$(ECO_BUFFER_REGISTERS)),--buffer-registers) $(if $(ECO_REGISTER_SPARES),--register-spare $(ECO_REGISTER_SPARES)) \
	$(if $(filter yes,$(ECO_DRIVE_RULES)),--drive-rules --beside-um $(ECO_BESIDE_UM) --long-net-ff $(ECO_LONG_NET_FF))

$(ECO_BUILD)/patch/inputs.sha: $(ECO_SYNTH_OUT) $(ECO_BASE_OUT) $(addprefix $(FLOW_ROOT)/scripts/,eco_patch.py eco_netlist.py eco_smt.py) \
		$(TOOLS_DIR)/eco_remap.tcl FORCE
	$(call write_stamp,spares $(ECO_SPARES) hold $(ECO_HOLD) register place $(ECO_REGISTER_PLACE) buffer registers $(ECO_BUFFER_REGISTERS) register spares $(ECO_REGISTER_SPARES) drive $(ECO_DRIVE_RULES) $(ECO_BESIDE_UM) $(ECO_LONG_NET_FF))

$(ECO_EDITS): $(ECO_BUILD)/patch/inputs.sha
	$(call eco_stage,patch on the spares,$(ECO_PATCH) --new $(ECO_SYNTH_OUT) \
		--layout $(ECO_BUILD)/base/$(DESIGN_TOP).v --def $(ECO_BUILD)/base/$(DESIGN_TOP).def \
		--rtl $(ECO_RTL) --changed-rtl $(ECO_CHANGED) --out $(@D))
	@sed -n '1,/^mapped patch/p' $(@D)/log.txt

$(ECO_BUILD)/route/inputs.sha: $(ECO_EDITS) $(ECO_BASE_OUT) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SCRIPTS) \
		$(addprefix $(FLOW_DIR)/,metal_eco.tcl metal_eco_held.tcl wiring.tcl clock.tcl finish.tcl repair.tcl ports.tcl) $(METAL_ECO_HOOKS) FORCE
	$(call write_stamp,layers $(ECO_LAYERS))

# the layout step starts a session of its own for the held routing, with the same command; the
# masks that the ECO may change bound the trimming of the nets that lose pins
ECO_MASKS ?= M1,V1,M2,V2,M3
export PNR_RUN ECO_MASKS

$(ECO_ROUTE_OUT): $(ECO_BUILD)/route/inputs.sha
	$(call eco_stage,metal-only rewiring and routing,BASE_DIR=$(ECO_BUILD)/base EDITS_FILE=$(ECO_EDITS) ECO_LAYERS=$(ECO_LAYERS) SDC_FILE=$(SDC_FUNC) \
		SHIFT_SDC_FILE=$(SDC_SHIFT) STAGE_DIR=$(@D) $(PNR_RUN) $(FLOW_DIR)/metal_eco.tcl)
	@grep -h "spares used\|held as\|nets spliced\|router's check\|kept its master\|^slack at" $(@D)/log.txt

$(ECO_BUILD)/final/inputs.sha: $(ECO_ROUTE_OUT) $(FLOW_DIR)/gds.py FORCE
	$(call write_stamp,period $(CORE_PERIOD))

$(ECO_GDS): $(ECO_BUILD)/final/inputs.sha
	@for kind in def v spef; do cp $(ECO_BUILD)/route/$(DESIGN_TOP).$$kind $(@D)/; done
	$(call eco_stage,GDS merge,$(PYTHON_EXE) $(FLOW_DIR)/gds.py --def $(@D)/$(DESIGN_TOP).def \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(LAYOUT_LEFS) --cells $(CELL_GDS) \
		--allow-empty 'fakeram*' --out $@)

# spares by kind, nets rerouted, wires that differ from the release, metal drawn twice, and the run time
$(ECO_RECORD): $(ECO_GDS) $(addprefix $(FLOW_ROOT)/scripts/,eco_record.py doubled_wire.py)
	python3 $(FLOW_ROOT)/scripts/eco_record.py --build $(ECO_BUILD) --top $(DESIGN_TOP) --out $@


# A used spare flop's clock pin moved, in a copy of the edits and of the ECO layout alike, to a leaf
# behind the MIRROR_ERRORS counter's clock gate, and to a leaf of reg_clk. The leaves are cells of the
# Release 1.4 layout, which every ECO of it starts from.
SPARE_CLOCK_FLOP ?= spare_mid_2_dff
SPARE_GATED_LEAF ?= clkbuf_leaf_0__10054_
SPARE_REG_LEAF ?= clkbuf_leaf_0_reg_clk
spare_clock_edit = s/(\{\{$(SPARE_CLOCK_FLOP)\} [A-Za-z0-9_]+ \{CLK \{\{pin\} \{)[^}]*(\} \{Y\}\})/\1$(1)\2/

define eco_spare_clock_copy
	@mkdir -p $(ECO_SPARE_BAD)
	@test -f $(ECO_SPARE_DEF) -a -f $(ECO_EDITS) || { echo "no ECO layout or edits in $(ECO_BUILD)"; exit 1; }
	sed -E -e 's/\( $(SPARE_CLOCK_FLOP) CLK \) ?//' -e 's/\( $(1) Y \)/& ( $(SPARE_CLOCK_FLOP) CLK )/' \
		$(ECO_SPARE_DEF) > $(ECO_SPARE_BAD)/$(2).def
	sed -E '$(call spare_clock_edit,$(1))' $(ECO_EDITS) > $(ECO_SPARE_BAD)/$(2).tcl
	@if [ $$(grep -c "( $(SPARE_CLOCK_FLOP) CLK )" $(ECO_SPARE_BAD)/$(2).def) != 1 ] || \
	    ! grep -q "( $(1) Y ) ( $(SPARE_CLOCK_FLOP) CLK )" $(ECO_SPARE_BAD)/$(2).def || \
	    ! grep -q "{{$(SPARE_CLOCK_FLOP)} [A-Za-z0-9_]* {CLK {{pin} {$(1)} {Y}}" $(ECO_SPARE_BAD)/$(2).tcl; then \
	    echo "$(SPARE_CLOCK_FLOP)/CLK could not be moved to $(1)"; exit 1; fi
endef

.PHONY: check-spares-eco-gated-bad check-spares-eco-reg-clk-bad
check-spares-eco-gated-bad:
	$(call eco_spare_clock_copy,$(SPARE_GATED_LEAF),clock_gated)
	$(call eco_spare_bad,$(ECO_SPARE_BAD)/clock_gated.def,$(ECO_SPARE_BAD)/clock_gated.tcl,$(SPARE_CLOCK_FLOP) on a gated leaf,a gated clock behind the clock gate)

check-spares-eco-reg-clk-bad:
	$(call eco_spare_clock_copy,$(SPARE_REG_LEAF),clock_reg_clk)
	$(call eco_spare_bad,$(ECO_SPARE_BAD)/clock_reg_clk.def,$(ECO_SPARE_BAD)/clock_reg_clk.tcl,$(SPARE_CLOCK_FLOP) on a reg_clk leaf,a leaf of the reg_clk tree)


# a copy of the ECO layout in which one held net's wire moved by a track must fail the record
MOVED_BAD_NET ?= net15650
metal-eco-moved-wire-bad: $(ECO_RECORD)
	@rm -rf $(ECO_BUILD)/bad_wire && mkdir -p $(ECO_BUILD)/bad_wire/final
	@for stage in base patch route; do ln -s ../$$stage $(ECO_BUILD)/bad_wire/$$stage; done
	@awk -v net='$(MOVED_BAD_NET)' '$$1 == "-" { inside = ($$2 == net) } \
	    inside && !moved && /NEW M[0-9]+ \( [0-9]+ [0-9]+ \)/ { for (field = 1; field < NF; field++) if ($$field == "(") { $$(field + 2) += 36; break } moved = 1 } \
	    { print } END { if (!moved) exit 1 }' $(ECO_BUILD)/final/$(DESIGN_TOP).def > $(ECO_BUILD)/bad_wire/final/$(DESIGN_TOP).def
	@if python3 $(FLOW_ROOT)/scripts/eco_record.py --build $(ECO_BUILD)/bad_wire --top $(DESIGN_TOP) \
	    --out $(ECO_BUILD)/bad_wire/record.txt > $(ECO_BUILD)/bad_wire/log.txt 2>&1; then \
	    echo "the ECO record passed a layout in which $(MOVED_BAD_NET) moved"; exit 1; \
	else tail -n 1 $(ECO_BUILD)/bad_wire/log.txt; echo "the ECO record failed on the moved wire of $(MOVED_BAD_NET), as it must"; fi

# a copy of the ECO layout whose report of the changed paths has one setup slack under 0 ps must fail
# the record, and so must one without the report
.PHONY: metal-eco-slack-bad
metal-eco-slack-bad: $(ECO_RECORD)
	@rm -rf $(ECO_BUILD)/bad_slack && mkdir -p $(ECO_BUILD)/bad_slack/negative/route/reports $(ECO_BUILD)/bad_slack/missing/route
	@for case in negative missing; do for stage in base patch final; do ln -s ../../$$stage $(ECO_BUILD)/bad_slack/$$case/$$stage; done; \
	    cp $(ECO_BUILD)/route/log.txt $(ECO_BUILD)/bad_slack/$$case/route/; done
	@awk '!done && / setup [0-9.]+ ps/ { sub(/ setup [0-9.]+ ps/, " setup -1.0 ps"); done = 1 } { print } END { if (!done) exit 1 }' \
	    $(ECO_BUILD)/route/reports/patch_slack.txt > $(ECO_BUILD)/bad_slack/negative/route/reports/patch_slack.txt
	@failed=0; for case in negative missing; do \
	    if python3 $(FLOW_ROOT)/scripts/eco_record.py --build $(ECO_BUILD)/bad_slack/$$case --top $(DESIGN_TOP) \
	        --out $(ECO_BUILD)/bad_slack/$$case/record.txt > $(ECO_BUILD)/bad_slack/$$case.log 2>&1; then \
	        echo "the ECO record passed the $$case report of the changed paths"; failed=1; \
	    else echo "$$case: $$(tail -n 1 $(ECO_BUILD)/bad_slack/$$case.log)"; fi; \
	done; [ $$failed = 0 ] && echo "the ECO record failed on both bad reports, as it must"

# The released layout that every ECO starts from has no metal drawn twice. A copy of the ECO layout
# in which one segment of a net is drawn a second time must fail the record.
DOUBLED_BAD_NET ?= net15650
.PHONY: metal-eco-doubled-wire-base metal-eco-doubled-wire-bad
metal-eco-doubled-wire-base:
	python3 $(FLOW_ROOT)/scripts/doubled_wire.py --def $(ECO_BASE)/final/$(DESIGN_TOP).def

metal-eco-doubled-wire-bad: $(ECO_RECORD)
	@rm -rf $(ECO_BUILD)/bad_doubled && mkdir -p $(ECO_BUILD)/bad_doubled/final
	@for stage in base patch route; do ln -s ../$$stage $(ECO_BUILD)/bad_doubled/$$stage; done
	@awk -v net='$(DOUBLED_BAD_NET)' '$$1 == "-" { inside = ($$2 == net) } { print } \
	    inside && !laid && /^ *NEW M[0-9]+ / && !/;$$/ && match($$0, /NEW M[0-9]+ \( [0-9]+ [0-9]+ \) \( [0-9*]+ [0-9*]+ \)/) { \
	        print "      " substr($$0, RSTART, RLENGTH); laid = 1 } \
	    END { if (!laid) exit 1 }' $(ECO_BUILD)/final/$(DESIGN_TOP).def > $(ECO_BUILD)/bad_doubled/final/$(DESIGN_TOP).def \
	    || { echo "no segment of $(DOUBLED_BAD_NET) to draw twice in the ECO DEF"; exit 1; }
	@if python3 $(FLOW_ROOT)/scripts/eco_record.py --build $(ECO_BUILD)/bad_doubled --top $(DESIGN_TOP) \
	    --out $(ECO_BUILD)/bad_doubled/record.txt > $(ECO_BUILD)/bad_doubled/log.txt 2>&1; then \
	    echo "the ECO record passed a layout in which $(DOUBLED_BAD_NET) has metal drawn twice"; exit 1; \
	else grep "^  net $(DOUBLED_BAD_NET) " $(ECO_BUILD)/bad_doubled/record.txt; tail -n 1 $(ECO_BUILD)/bad_doubled/log.txt; \
	    echo "the ECO record failed on the doubled metal of $(DOUBLED_BAD_NET), as it must"; fi

# with no spare buffer near enough to any driver, the patch step must stop at the rules of drive
metal-eco-drive-bad: $(ECO_SYNTH_OUT) $(ECO_BASE_OUT)
	@mkdir -p $(ECO_BUILD)/drive_bad
	@if $(subst --beside-um $(ECO_BESIDE_UM),--beside-um 0.1,$(ECO_PATCH)) --new $(ECO_SYNTH_OUT) --layout $(ECO_BUILD)/base/$(DESIGN_TOP).v \
	    --def $(ECO_BUILD)/base/$(DESIGN_TOP).def --rtl $(ECO_RTL) --changed-rtl $(ECO_CHANGED) --out $(ECO_BUILD)/drive_bad \
	    > $(ECO_BUILD)/drive_bad/log.txt 2>&1; then echo "the patch step passed with no spare buffer within 0.1 um"; exit 1; \
	else grep "^drive rule" $(ECO_BUILD)/drive_bad/log.txt || { tail -n 5 $(ECO_BUILD)/drive_bad/log.txt; exit 1; }; \
	    echo "the patch step stopped at the rules of drive, as it must"; fi

# The release's sign-off: the Release 1.4 layout rebuilt and held to the SHA-256 of its rebuild, the
# metal-only ECO of it with the design's RTL, the project's checks on the ECO layout, and the sign-off
# runs of the ECO's configurations, one for each speed grade.
BASE_SHA256 := $(FLOW_DIR)/release_1_4.sha256
ECO_SIGNOFF_BUILD = $(patsubst $(FLOW_ROOT)/%,%,$(ECO_BUILD))
ECO_PROJECT_CHECKS ?= scan-shift four-state
ECO_GRADES ?= $(DESIGN_TOP)_eco_1250:signoff_1250 $(DESIGN_TOP)_eco:signoff

comma := ,
.PHONY: signoff-metal-eco base-check metal-eco-equiv metal-eco-equiv-base metal-eco-equiv-base-bad metal-eco-masks metal-eco-masks-bad metal-eco-checks

base-check: final
	cd $(FLOW_BUILD) && sha256sum --check $(BASE_SHA256)

# the ECO netlist against the changed RTL; only a proof passes
metal-eco-equiv: metal-eco
	RTL_FILES="$(ECO_RTL)" SYNTH_DIR=$(ECO_BUILD)/synth $(EQUIV_RUN) $(ECO_BUILD)/final/$(DESIGN_TOP).v $(ECO_BUILD)/equiv

# Sign-off's equivalence check of the ECO layout against the frozen RTL's netlist must fail, at the
# patched registers alone.
ECO_SIGNOFF_RUN = cd $(FLOW_ROOT) && signoff run signoff/$(DESIGN_TOP)_eco.toml -D eco=$(ECO_SIGNOFF_BUILD)
metal-eco-equiv-base: metal-eco
	-$(ECO_SIGNOFF_RUN) -D reference=$(patsubst $(FLOW_ROOT)/%,%,$(FLOW_BUILD))/synth --only equiv -j $(THREADS) \
	    --out $(ECO_BUILD)/signoff_equiv_base > $(ECO_BUILD)/signoff_equiv_base.log 2>&1
	python3 $(FLOW_ROOT)/scripts/eco_equiv_points.py --report $(ECO_BUILD)/signoff_equiv_base/report.json \
	    --patch $(ECO_BUILD)/patch/patch.json

# the same comparison against the changed RTL's netlist, which passes, must fail the points script
metal-eco-equiv-base-bad: metal-eco
	-$(ECO_SIGNOFF_RUN) -D reference=$(ECO_SIGNOFF_BUILD)/synth --only equiv -j $(THREADS) --out $(ECO_BUILD)/signoff_equiv_changed > $(ECO_BUILD)/signoff_equiv_changed.log 2>&1
	@if python3 $(FLOW_ROOT)/scripts/eco_equiv_points.py --report $(ECO_BUILD)/signoff_equiv_changed/report.json \
	    --patch $(ECO_BUILD)/patch/patch.json; then echo "the points script passed a netlist equal to its reference"; exit 1; \
	else echo "the points script failed on a netlist equal to its reference, as it must"; fi

# the masks that a metal-only ECO may change, as the GDS shows them against the release's
ECO_GDS_MASKS = $(PYTHON_EXE) $(FLOW_ROOT)/scripts/gds_masks.py --before $(ECO_BASE)/final/$(DESIGN_TOP).gds \
	--after $(ECO_GDS) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --cells '.*_ASAP7_75t_|fakeram'
metal-eco-masks: metal-eco
	$(ECO_GDS_MASKS) --allowed $(ECO_MASKS)

# with M3 left out of the allowed masks the check must fail
metal-eco-masks-bad: metal-eco
	@if $(ECO_GDS_MASKS) --allowed $(subst $(comma)M3,,$(ECO_MASKS)) > $(ECO_BUILD)/masks_bad.log 2>&1; then \
	    echo "the mask check passed an ECO whose M3 differs"; exit 1; \
	else grep "^M3 " $(ECO_BUILD)/masks_bad.log; echo "the mask check failed on M3, as it must"; fi

metal-eco-checks: metal-eco
	$(MAKE) -f $(FLOW_DIR)/flow.mk metal-eco-masks
	python3 $(FLOW_ROOT)/scripts/check_floorplan.py --def $(ECO_BUILD)/final/$(DESIGN_TOP).def \
		--settings $(FLOW_DIR)/settings.tcl --platform $(PLATFORM_DIR)
	$(MAKE) -f $(FLOW_DIR)/flow.mk check-spares-eco
	$(MAKE) -f $(FLOW_DIR)/flow.mk metal-eco-equiv
	$(MAKE) -f $(FLOW_DIR)/flow.mk metal-eco-equiv-base
	@for check in $(ECO_PROJECT_CHECKS); do \
	    $(MAKE) -C $(FLOW_ROOT) $$check NETLIST=$(ECO_BUILD)/final/$(DESIGN_TOP).v OWN_BUILD=$(ECO_BUILD)/owncheck || exit 1; \
	done

signoff-metal-eco: base-check metal-eco eco-copy
	$(MAKE) -f $(FLOW_DIR)/flow.mk metal-eco-checks
	@cd $(FLOW_ROOT) && pids=""; for grade in $(ECO_GRADES); do \
	    config=$${grade%%:*}; out=$(ECO_BUILD)/$${grade#*:}; mkdir -p $$out; \
	    echo "sign-off of $$config: $$out.log"; \
	    signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) -D eco=$(ECO_SIGNOFF_BUILD) -D reference=$(ECO_SIGNOFF_BUILD)/synth \
	        $(SIGNOFF_FLAGS) --out $$out > $$out.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; \
	verdict=0; for pid in $$pids; do wait $$pid || verdict=1; done; \
	for grade in $(ECO_GRADES); do out=$(ECO_BUILD)/$${grade#*:}; \
	    grep -E '^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF|^LOCK' $$out.log || { echo "$$out.log: no verdict"; verdict=1; }; \
	done; \
	cd $(FLOW_ROOT) && ROUTE_DIR=$(ECO_BUILD)/route/ SDC_FILE=$(SDC_FUNC) OUT_FILE=$(ECO_BUILD)/route/reports/read_slack.txt \
	    $(PNR_RUN) $(FLOW_ROOT)/scripts/read_slack.tcl > $(ECO_BUILD)/route/read_slack.log 2>&1 \
	    && cat $(ECO_BUILD)/route/reports/read_slack.txt || { tail -n 20 $(ECO_BUILD)/route/read_slack.log; verdict=1; }; \
	python3 $(FLOW_ROOT)/scripts/check_clock.py $(ECO_BUILD)/route/reports/clock_arrivals.txt || verdict=1; \
	$(MAKE) -C $(FLOW_ROOT) clock-figures CLOCK_STAGE=$(ECO_BUILD)/route || verdict=1; \
	exit $$verdict

# the rehearsal on a trial change
include $(FLOW_ROOT)/tests/metal_eco/trial.mk

.PHONY: check-spares-eco check-spares-eco-bad check-spares-eco-unlisted-bad check-spares-eco-tied-bad
# spare cells of a metal-only ECO's layout, with the spares that its edits used
ECO_SPARE_CHECK = python3 $(FLOW_ROOT)/scripts/check_spares.py --record $(ECO_BASE)/place/spares.tsv \
	--settings $(FLOW_DIR)/settings.tcl --platform $(PLATFORM_DIR) --eco-base $(ECO_BUILD)/base/$(DESIGN_TOP).def
ECO_SPARE_DEF = $(ECO_BUILD)/final/$(DESIGN_TOP).def
ECO_SPARE_BAD ?= $(ECO_BUILD)/bad_spares
# a free spare that the tied bad case lists as used, in place of the ECO's first spare's cluster
SPARE_TIED ?= spare_west_1_

check-spares-eco:
	$(ECO_SPARE_CHECK) --def $(ECO_SPARE_DEF) --eco-edits $(ECO_EDITS)

# each bad case must fail with its own fault
define eco_spare_bad
	@if $(ECO_SPARE_CHECK) --def $(1) --eco-edits $(2) > $(ECO_SPARE_BAD)/$@.log 2>&1; then \
	    tail -n 3 $(ECO_SPARE_BAD)/$@.log; echo "spare check passed $(3)"; exit 1; \
	elif grep -q "$(4)" $(ECO_SPARE_BAD)/$@.log; then \
	    grep "^spare fault" $(ECO_SPARE_BAD)/$@.log | head -n 6; grep "^spares:" $(ECO_SPARE_BAD)/$@.log; \
	    echo "spare check failed on $(3), as it must"; \
	else tail -n 5 $(ECO_SPARE_BAD)/$@.log; echo "spare check failed on $(3) for another reason"; exit 1; fi
endef

check-spares-eco-bad:
	@mkdir -p $(ECO_SPARE_BAD)
	sed -E -e '/^ *- $(SPARE_DROPPED)[a-z0-9]+ [A-Za-z0-9_]+ \+/d' -e 's/\( $(SPARE_DROPPED)[a-z0-9]+ [A-Z0-9]+ \) ?//g' \
		$(ECO_SPARE_DEF) > $(ECO_SPARE_BAD)/spares_dropped.def
	$(call eco_spare_bad,$(ECO_SPARE_BAD)/spares_dropped.def,$(ECO_EDITS),the ECO layout without $(SPARE_DROPPED)*,of the insertion record is gone)

check-spares-eco-unlisted-bad:
	@mkdir -p $(ECO_SPARE_BAD)
	awk '/^ *[{][{]spare_/ && !dropped { dropped = $$0; next } { print } END { if (!dropped) exit 1 }' \
		$(ECO_EDITS) > $(ECO_SPARE_BAD)/edits_unlisted.tcl
	$(call eco_spare_bad,$(ECO_SPARE_DEF),$(ECO_SPARE_BAD)/edits_unlisted.tcl,edits without the first spare used,the ECO does not list it)

check-spares-eco-tied-bad:
	@mkdir -p $(ECO_SPARE_BAD)
	awk -v tied=$(SPARE_TIED) '/^ *[{][{]spare_/ && !added { added = $$0; sub(/[{][{]spare_[a-z]+[0-9]*_[0-9]+_/, "{{" tied, added); \
	    print added } { print } END { if (!added) exit 1 }' $(ECO_EDITS) > $(ECO_SPARE_BAD)/edits_tied.tcl
	$(call eco_spare_bad,$(ECO_SPARE_DEF),$(ECO_SPARE_BAD)/edits_tied.tcl,edits that list a free spare too,listed by the ECO but still held)
