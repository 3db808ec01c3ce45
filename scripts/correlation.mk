CORR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ifeq ($(origin PNR_RUN),undefined)
include $(CORR_ROOT)/tools/tools.mk
endif

THREADS ?= 8
PLATFORM_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
DESIGN_TOP ?= arles_l2t

# the ECO layout, sign-off's parasitics of it, and the layout before the ECO
CORR_ECO_BUILD ?= $(CORR_ROOT)/build/metal_eco
CORR_PARASITICS ?= $(CORR_ECO_BUILD)/signoff_1250/parasitics
CORR_CORNER ?= SS
CORR_BASE_SPEF ?= $(CORR_ROOT)/build/flow/final/$(DESIGN_TOP).spef
CORR_NETS ?= net188
CORR_OUT ?= $(CORR_ROOT)/build/extraction

CORR_LAYOUT_SPEF = $(CORR_ECO_BUILD)/route/$(DESIGN_TOP).spef
CORR_SIGNOFF_SPEF = $(CORR_PARASITICS)/$(CORR_CORNER).spef
CORR_SCRIPT = python3 $(CORR_ROOT)/scripts/extraction_correlation.py
CORR_COMPARE = $(CORR_SCRIPT) compare --def $(CORR_ECO_BUILD)/final/$(DESIGN_TOP).def \
	--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --changed $(CORR_ECO_BUILD)/record.json \
	--layout-spef $(CORR_LAYOUT_SPEF)

.PHONY: extraction-correlation extraction-correlation-bad extraction-correlation-differ-bad extraction-paths extraction-neighbours

extraction-correlation:
	@mkdir -p $(CORR_OUT)
	$(CORR_COMPARE) --signoff-spef $(CORR_SIGNOFF_SPEF) \
		--out-tsv $(CORR_OUT)/correlation.tsv --out-summary $(CORR_OUT)/correlation.txt

# sign-off's parasitics without the first routed net that the ECO added must fail the comparison
CORR_BAD_NET ?= $(shell python3 -c 'import json, sys; print(next((net for net in json.load(open(sys.argv[1]))["nets_rerouted"] \
	if net.startswith("eco_")), ""))' $(CORR_ECO_BUILD)/record.json 2>/dev/null)
extraction-correlation-bad:
	@mkdir -p $(CORR_OUT)/bad
	@awk -v net='$(CORR_BAD_NET)' '/^\*NAME_MAP/ { mapped = 1 } mapped && $$2 == net { id = $$1 } \
	    $$1 == "*D_NET" { skip = ($$2 == id || $$2 == net) } !skip { print } $$1 == "*END" { skip = 0 } \
	    END { if (id == "") exit 1 }' $(CORR_SIGNOFF_SPEF) > $(CORR_OUT)/bad/$(CORR_CORNER).spef
	@if $(CORR_COMPARE) --signoff-spef $(CORR_OUT)/bad/$(CORR_CORNER).spef --out-tsv $(CORR_OUT)/bad/correlation.tsv \
	    --out-summary $(CORR_OUT)/bad/correlation.txt > $(CORR_OUT)/bad/log.txt 2>&1; then \
	    echo "the correlation passed parasitics without $(CORR_BAD_NET)"; exit 1; \
	else tail -n 1 $(CORR_OUT)/bad/log.txt; echo "the correlation failed on the missing net $(CORR_BAD_NET), as it must"; fi

# the changed nets' capacitance scaled by 1.5 in the layout's parasitics must make them differ, and fail
extraction-correlation-differ-bad:
	@mkdir -p $(CORR_OUT)/bad_differ
	@if $(CORR_COMPARE) --signoff-spef $(CORR_SIGNOFF_SPEF) --scale-changed 1.5 --out-tsv $(CORR_OUT)/bad_differ/correlation.tsv \
	    --out-summary $(CORR_OUT)/bad_differ/correlation.txt > $(CORR_OUT)/bad_differ/log.txt 2>&1; then \
	    echo "the correlation passed changed nets with half as much capacitance again"; exit 1; \
	elif grep -q "the changed nets differ from the matched base nets" $(CORR_OUT)/bad_differ/log.txt; then \
	    grep "^total C" $(CORR_OUT)/bad_differ/log.txt; echo "the correlation failed on the scaled changed nets, as it must"; \
	else tail -n 3 $(CORR_OUT)/bad_differ/log.txt; echo "the correlation failed for another reason"; exit 1; fi

# The changed paths' stages in the layout's timer, on each extraction in turn: the data ends that the
# layout step's report of the patch lists, and register-to-register paths given as END:START.
CORR_REPORT = $(CORR_ECO_BUILD)/route/reports/patch_slack.txt
CORR_PAIRS ?=
corr_queries = $$(awk '$$2 == "slow:" && $$1 ~ /\/D$$/ { printf "{%s} {} ", $$1 }' $(CORR_REPORT))
corr_pairs = $(foreach pair,$(CORR_PAIRS),{$(firstword $(subst :, ,$(pair)))} {$(lastword $(subst :, ,$(pair)))})
CORR_PATHS = FLOW_DIR=$(CORR_ROOT)/flow PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CORE_PERIOD=800 \
	STAGE_ODB=$(CORR_ECO_BUILD)/route/$(DESIGN_TOP).odb SDC_FILE=$(CORR_ROOT)/constraints/func.sdc \
	PATH_QUERIES="$(corr_queries)" PATH_PAIRS='$(corr_pairs)'
extraction-paths:
	@mkdir -p $(CORR_OUT)
	@test -f $(CORR_REPORT) || { echo "extraction paths: no report $(CORR_REPORT)"; exit 1; }
	$(CORR_PATHS) SPEF_FILE=$(CORR_LAYOUT_SPEF) OUT_FILE=$(CORR_OUT)/paths_layout.txt \
		$(PNR_RUN) $(CORR_ROOT)/scripts/extraction_paths.tcl > $(CORR_OUT)/paths_layout.log 2>&1 || { tail -n 20 $(CORR_OUT)/paths_layout.log; exit 1; }
	$(CORR_PATHS) SPEF_FILE=$(CORR_SIGNOFF_SPEF) OUT_FILE=$(CORR_OUT)/paths_signoff.txt \
		$(PNR_RUN) $(CORR_ROOT)/scripts/extraction_paths.tcl > $(CORR_OUT)/paths_signoff.log 2>&1 || { tail -n 20 $(CORR_OUT)/paths_signoff.log; exit 1; }
	$(CORR_SCRIPT) stages --first $(CORR_OUT)/paths_layout.txt --second $(CORR_OUT)/paths_signoff.txt --out $(CORR_OUT)/stages.txt

# coupling of named nets to each neighbour, before the ECO and after it, in the layout's extraction
extraction-neighbours:
	@mkdir -p $(CORR_OUT)
	$(CORR_SCRIPT) neighbours --spef $(CORR_BASE_SPEF) --spef $(CORR_LAYOUT_SPEF) \
		$(addprefix --net ,$(CORR_NETS)) --out $(CORR_OUT)/neighbours.txt
