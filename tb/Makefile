ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(ROOT)/tools/tools.mk

BUILD := $(ROOT)/build/tb
BINARY := $(BUILD)/obj/arles_l2t_tb
THREADS ?= 4
PERIOD_NS ?= 0.84
SEED ?= 1
RANDOM_SEEDS ?= 1 2 3

RUNS := workload line_rate neighbour_rows backpressure bad_words aging full_bucket commands \
        core_reset reg_reset merge_wrap registers
RESET_RUNS := core_reset reg_reset

RTL := $(addprefix $(ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ROOT)/design.json))
MODELS := $(ROOT)/sim/fakeram_256x128.v $(ROOT)/sim/fakeram7_256x32.v $(ROOT)/sim/ICGx2_ASAP7_75t_L.sv
BENCH := $(ROOT)/tb/arles_l2t_tb_pkg.sv $(ROOT)/tb/arles_l2t_tb.sv
SOURCES := $(MODELS) $(RTL) $(BENCH)
VERILATE_FLAGS := --binary --timing -Wno-fatal -j $(THREADS) --top-module arles_l2t_tb

# rebuild on a change of content, not of file dates
STAMP := $(BUILD)/sources.sha256
$(shell mkdir -p $(BUILD) && { cat $(SOURCES) 2>/dev/null; echo '$(VERILATE_FLAGS)'; } | sha256sum > $(STAMP).new && \
        (cmp -s $(STAMP).new $(STAMP) || mv $(STAMP).new $(STAMP)))

FOUR_BINARY := $(BUILD)/four/arles_l2t_four_tb
FOUR_BENCH := $(ROOT)/tb/arles_l2t_tb_pkg.sv $(ROOT)/tests/four_pipe/arles_l2t_four_tb.sv

.PHONY: all build runs multi-edges-bad random-start depth6 four-pipe four-pipe-release status-mutants status-mutants-bad \
        clean $(RUNS)

all: runs

build: $(BINARY)

$(BINARY): $(STAMP)
	mkdir -p $(BUILD)/obj
	$(SIM_VERILATE) $(VERILATE_FLAGS) --Mdir $(BUILD)/obj -o arles_l2t_tb $(SOURCES) > $(BUILD)/build.log 2>&1 || \
	  { grep -E '%Error|error:' $(BUILD)/build.log | head -20; exit 1; }

# a run passes on BENCH PASS with no BENCH FAIL; its log is kept only then
$(BUILD)/runs/%.log: $(BINARY) $(ROOT)/tests/cases/hash_vectors.hex
	@mkdir -p $(BUILD)/runs
	@cd $(ROOT) && start=$$(date +%s.%N) && \
	  $(BINARY) +test=$* +seed=$(SEED) +period_ns=$(PERIOD_NS) > $@.part 2>&1; \
	  echo "wall seconds $$(echo "$$(date +%s.%N) - $$start" | bc)" >> $@.part; \
	  if grep -q '^BENCH PASS$$' $@.part && ! grep -q 'BENCH FAIL' $@.part; then mv $@.part $@; echo "run $* passed"; \
	  else grep -E 'BENCH|wall' $@.part | head -12; echo "run $* failed, see $@.part"; exit 1; fi

$(RUNS): %: $(BUILD)/runs/%.log
	@grep -E '^FIGURE|^wall' $<

runs: $(addprefix $(BUILD)/runs/,$(addsuffix .log,$(RUNS)))
	@for run in $(RUNS); do printf '%-16s %s\n' $$run "$$(grep '^wall' $(BUILD)/runs/$$run.log)"; done

# bad_words asked for the registers run's edges with several events of one counter, which it has not
multi-edges-bad: $(BINARY) $(ROOT)/tests/cases/hash_vectors.hex
	@mkdir -p $(BUILD)/bad
	@cd $(ROOT) && if $(BINARY) +test=bad_words +seed=$(SEED) +period_ns=$(PERIOD_NS) +multi_edges \
	    > $(BUILD)/bad/multi_edges.log 2>&1; then \
	  echo "multi-edges-bad FAIL: bad_words passed without an edge of several events"; exit 1; \
	elif grep -q 'BENCH ERROR.*no edge with two or more' $(BUILD)/bad/multi_edges.log; then \
	  grep -E '^FIGURE (mirror_error|stream_drop)_multi_edges|no edge with two or more' $(BUILD)/bad/multi_edges.log; \
	  echo "multi-edges-bad PASS: bad_words failed for want of such edges"; \
	else tail -n 5 $(BUILD)/bad/multi_edges.log; echo "multi-edges-bad FAIL: bad_words failed for another reason"; exit 1; fi

# reset runs from random and all-ones start states of the design and its macros, in the
# simulator's own front end
START_MODULES := arles_l2t fakeram_256x128 fakeram7_256x32

random-start:
	@test -n '$(call SIM_RANDOM_START,1,$(START_MODULES))' -a -n '$(call SIM_ONES_START,$(START_MODULES))' || \
	  { echo 'tools/tools.mk defines no SIM_RANDOM_START or SIM_ONES_START'; exit 1; }
	@mkdir -p $(BUILD)/random
	@cd $(ROOT) && failed=0 && for seed in $(RANDOM_SEEDS) ones; do for run in $(RESET_RUNS); do \
	  log=$(BUILD)/random/$$run.$$seed.log; \
	  if [ $$seed = ones ]; then start='$(call SIM_ONES_START,$(START_MODULES))'; draw=1; \
	  else start='$(call SIM_RANDOM_START,'$$seed',$(START_MODULES))'; draw=$$seed; fi; \
	  $(SIM) $(SOURCES) $(call SIM_TOP,arles_l2t_tb) $(call SIM_THREADS,$(THREADS),$(THREADS)) $$start \
	    +test=$$run +seed=$$draw +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "$$run from $$seed passed"; \
	  else echo "$$run from $$seed failed, see $$log"; failed=1; fi; \
	done; done; exit $$failed

# The bench sets no parameter, so the largest write queue depth is built from a copy of the top
# whose default depth is 6.
DEPTH6 := $(BUILD)/depth6
DEPTH6_BINARY := $(DEPTH6)/obj/arles_l2t_tb
DEPTH6_RUNS ?= commands

$(DEPTH6_BINARY): $(STAMP)
	mkdir -p $(DEPTH6)/rtl
	sed 's/^\(  parameter int WRITE_QUEUE_DEPTH\) = [0-9]*$$/\1 = 6/' $(ROOT)/rtl/arles_l2t.sv > $(DEPTH6)/rtl/arles_l2t.sv
	grep -q '^  parameter int WRITE_QUEUE_DEPTH = 6$$' $(DEPTH6)/rtl/arles_l2t.sv
	$(SIM_VERILATE) $(VERILATE_FLAGS) --Mdir $(DEPTH6)/obj -o arles_l2t_tb $(MODELS) \
	  $(patsubst $(ROOT)/rtl/arles_l2t.sv,$(DEPTH6)/rtl/arles_l2t.sv,$(RTL)) $(BENCH) > $(DEPTH6)/build.log 2>&1 || \
	  { grep -E '%Error|error:' $(DEPTH6)/build.log | head -20; exit 1; }

depth6: $(DEPTH6_BINARY) $(ROOT)/tests/cases/hash_vectors.hex
	@cd $(ROOT) && failed=0 && for run in $(DEPTH6_RUNS); do \
	  log=$(DEPTH6)/$$run.log; \
	  $(DEPTH6_BINARY) +test=$$run +seed=$(SEED) +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "$$run at depth 6 passed"; \
	  else grep -E 'BENCH' $$log | head -12; echo "$$run at depth 6 failed, see $$log"; failed=1; fi; \
	done; exit $$failed

# four instances joined by a model of the chip's stream routing
$(FOUR_BINARY): $(STAMP) $(ROOT)/tests/four_pipe/arles_l2t_four_tb.sv
	mkdir -p $(BUILD)/four
	$(SIM_VERILATE) --binary --timing -Wno-fatal -j $(THREADS) --top-module arles_l2t_four_tb --Mdir $(BUILD)/four \
	  -o arles_l2t_four_tb $(MODELS) $(RTL) $(FOUR_BENCH) > $(BUILD)/four/build.log 2>&1 || \
	  { grep -E '%Error|error:' $(BUILD)/four/build.log | head -20; exit 1; }

four-pipe: $(FOUR_BINARY)
	cd $(ROOT) && $(FOUR_BINARY) +seed=$(SEED) +period_ns=$(PERIOD_NS) > $(BUILD)/four/run.log 2>&1; \
	  grep -E 'BENCH|four pipes' $(BUILD)/four/run.log | head -20; \
	  grep -q '^BENCH PASS$$' $(BUILD)/four/run.log && ! grep -q 'BENCH FAIL' $(BUILD)/four/run.log

# core reset released one cycle late in each instance in turn, and in all four together
RELEASE_RUNS := aligned late0 late1 late2 late3

four-pipe-release: $(FOUR_BINARY)
	@mkdir -p $(BUILD)/four/release
	@cd $(ROOT) && failed=0 && for run in $(RELEASE_RUNS); do \
	  log=$(BUILD)/four/release/$$run.log; \
	  case $$run in late*) late=+late_pipe=$${run#late} ;; *) late= ;; esac; \
	  $(FOUR_BINARY) +seed=$(SEED) +period_ns=$(PERIOD_NS) $$late > $$log 2>&1; \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then result=passed; \
	  else result=failed; failed=1; fi; \
	  echo "$$run $$result: $$(grep -E '^FIGURE (stale_lookups|lost_updates)' $$log | cut -d' ' -f2- | paste -sd' ')"; \
	done; exit $$failed

# every term of the STATUS error flags changed in turn, each of which some run must fail
STATUS_MUTANTS := $(BUILD)/status_mutants
STATUS_MUTANT_OPTIONS = --verilate '$(SIM_VERILATE)' --flags '$(VERILATE_FLAGS)' --seed $(SEED) --period-ns $(PERIOD_NS)

status-mutants:
	cd $(ROOT) && python3 tb/status_mutants.py --out $(STATUS_MUTANTS) $(STATUS_MUTANT_OPTIONS)

# a change that no run can see must be reported as a survivor
status-mutants-bad:
	@mkdir -p $(BUILD)
	@cd $(ROOT) && if python3 tb/status_mutants.py --out $(STATUS_MUTANTS)_bad $(STATUS_MUTANT_OPTIONS) \
	    --equivalent --only mirror_set_equivalent > $(BUILD)/status_mutants_bad.log 2>&1; then \
	  echo "status-mutants-bad FAIL: an unchanged design passed as a caught mutant"; exit 1; \
	elif grep -q 'FAIL: mirror_set_equivalent survived' $(BUILD)/status_mutants_bad.log; then \
	  echo "status-mutants-bad PASS: $$(grep 'SURVIVED' $(BUILD)/status_mutants_bad.log)"; \
	else echo "status-mutants-bad FAIL: no survivor reported, see $(BUILD)/status_mutants_bad.log"; exit 1; fi

clean:
	rm -rf $(BUILD)
