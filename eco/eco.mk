# The ECO's changes to the frozen design stand in the patches beside this file. They are applied to a
# copy of the frozen RTL and benches under the ECO's build folder, from which the metal-only ECO, its
# checks and its sign-off read; rtl/ and tb/ keep the Release 1.4 design that the base layout is
# built from.
ECO_SOURCE := $(FLOW_ROOT)/eco
ECO_PATCHES := $(addprefix $(ECO_SOURCE)/,registers.patch testbench.patch four_pipe.patch)
ECO_COPY := $(ECO_BUILD)/copy
ECO_COPIED := design.json rtl sim tb tests/four_pipe tests/cases tools/tools.mk
ECO_COPY_SOURCES := $(shell cd $(FLOW_ROOT) && find $(ECO_COPIED) -type f ! -name '*.pyc' | sort)
# the files that the patches change or add, as they name them
ECO_PATCHED := $(shell sed -n 's%^+++ b/\([^[:space:]]*\).*%\1%p' $(ECO_PATCHES))

.PHONY: eco-copy eco-bench eco-four-pipe-release eco-signoff-function status-mutants status-mutants-bad eco-patch-bad

$(ECO_BUILD)/copy.sha: $(ECO_PATCHES) $(addprefix $(FLOW_ROOT)/,$(ECO_COPY_SOURCES)) FORCE
	$(call write_stamp,$(ECO_COPIED))

# a patch that does not apply exactly stops the copy
$(ECO_BUILD)/copy.done: $(ECO_BUILD)/copy.sha
	@rm -rf $(ECO_COPY).new && mkdir -p $(ECO_COPY).new
	@cd $(FLOW_ROOT) && cp --parents -r $(ECO_COPIED) $(ECO_COPY).new/
	@for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_COPY).new -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --quiet < $$patch \
	        || { echo "$$patch does not apply to the frozen design"; exit 1; }; \
	done
	@rm -rf $(ECO_COPY) && mv $(ECO_COPY).new $(ECO_COPY)
	@echo "ECO copy: $(ECO_COPY), patched $(ECO_PATCHED)"
	@cp $< $@

$(addprefix $(ECO_COPY)/,$(ECO_PATCHED)): $(ECO_BUILD)/copy.done ;

eco-copy: $(ECO_BUILD)/copy.done $(ECO_BUILD)/design.json

# Sign-off reads the patched files from the copy and every other file from the project, so that its
# planted faults, which patch the project's files, still reach the design.
$(ECO_BUILD)/design.json: $(ECO_BUILD)/copy.done $(FLOW_ROOT)/design.json
	@python3 -c 'import json, sys; \
	    design = json.load(open(sys.argv[1])); patched = set(sys.argv[4:]); \
	    relocate = lambda files: [sys.argv[3] + "/" + name if name in patched else name for name in files]; \
	    design["files"] = relocate(design["files"]); design["bench"]["files"] = relocate(design["bench"]["files"]); \
	    json.dump(design, open(sys.argv[2], "w"), indent=2)' $(FLOW_ROOT)/design.json $@.new \
	    $(patsubst $(FLOW_ROOT)/%,%,$(ECO_COPY)) $(ECO_PATCHED)
	@mv $@.new $@

# the testbench's runs and the four-instance bench on the patched copy
eco-bench: eco-copy
	$(MAKE) -C $(ECO_COPY)/tb runs

eco-four-pipe-release: eco-copy
	$(MAKE) -C $(ECO_COPY)/tb four-pipe-release

# every term of the STATUS error flags changed in turn, and the survivor that an unchanged copy must give
status-mutants status-mutants-bad: eco-copy
	$(MAKE) -C $(ECO_COPY)/tb $@

# sign-off's RTL and testbench checks on the patched copy, as CI runs them on the frozen design
eco-signoff-function: eco-copy
	cd $(FLOW_ROOT) && signoff run signoff/$(DESIGN_TOP)_eco.toml -D eco=$(patsubst $(FLOW_ROOT)/%,%,$(ECO_BUILD)) \
	    --only design,bench --out $(ECO_BUILD)/signoff_function

# a patch that no longer fits the frozen design must stop the copy
eco-patch-bad:
	@rm -rf $(ECO_BUILD)/bad_patch && mkdir -p $(ECO_BUILD)/bad_patch
	sed '0,/^ /s/^ \(.*\)/ \1 changed/' $(ECO_SOURCE)/registers.patch > $(ECO_BUILD)/bad_patch/registers.patch
	@if $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk eco-copy ECO_BUILD=$(ECO_BUILD)/bad_patch/build \
	    ECO_PATCHES="$(ECO_BUILD)/bad_patch/registers.patch $(ECO_SOURCE)/testbench.patch $(ECO_SOURCE)/four_pipe.patch" \
	    > $(ECO_BUILD)/bad_patch/log.txt 2>&1; then \
	    echo "the copy was made from a patch that does not fit"; exit 1; \
	elif grep -q "registers.patch does not apply" $(ECO_BUILD)/bad_patch/log.txt; then \
	    echo "the copy stopped on the patch that does not fit, as it must"; \
	else tail -n 5 $(ECO_BUILD)/bad_patch/log.txt; echo "the copy stopped for another reason"; exit 1; fi
