PORT_TRACE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
ifeq ($(origin SIM_VERILATE),undefined)
include $(PORT_TRACE_ROOT)/tools/tools.mk
endif

PYTHON ?= python3
PORT_TRACE_REF ?= f6568ec
PORT_TRACE_THREADS ?= 4
PORT_TRACE_SEED ?= 1
PORT_TRACE_PERIOD_NS ?= 0.84
PORT_TRACE_TIMEOUT ?= 900
PORT_TRACE_BUILD := $(PORT_TRACE_ROOT)/build/port_trace
PORT_TRACE_SCRIPT := $(PORT_TRACE_ROOT)/scripts/port_trace.py

# both sides run the reference commit's testbench and four-instance bench, so that a change of
# the benches cannot hide a change of the ports
PORT_TRACE_BENCH_DIR := $(PORT_TRACE_BUILD)/bench
PORT_TRACE_BENCH_FILES := tb/arles_l2t_tb_pkg.sv tb/arles_l2t_tb.sv tests/four_pipe/arles_l2t_four_tb.sv

# the testbench's runs as the reference commit's design.json lists them, and the four-instance bench's
# release runs
PORT_TRACE_RUNS := $(shell git -C $(PORT_TRACE_ROOT) show $(PORT_TRACE_REF):design.json 2>/dev/null | \
  $(PYTHON) -c 'import json, sys; print(" ".join(arg[6:] for arg in json.load(sys.stdin)["bench"]["plusargs"] if arg.startswith("+test=")))' 2>/dev/null)
PORT_TRACE_FOUR_RUNS := aligned late0 late1 late2 late3

PORT_TRACE_MODELS := $(addprefix $(PORT_TRACE_ROOT)/sim/,fakeram_256x128.v fakeram7_256x32.v ICGx2_ASAP7_75t_L.sv)
PORT_TRACE_BENCH := $(PORT_TRACE_BENCH_DIR)/tb/arles_l2t_tb_pkg.sv $(PORT_TRACE_BENCH_DIR)/tb/arles_l2t_tb.sv
PORT_TRACE_FOUR_BENCH := $(PORT_TRACE_BENCH_DIR)/tb/arles_l2t_tb_pkg.sv \
  $(PORT_TRACE_BENCH_DIR)/tests/four_pipe/arles_l2t_four_tb.sv
PORT_TRACE_BIND := $(PORT_TRACE_ROOT)/tests/port_trace/arles_l2t_port_trace.sv
PORT_TRACE_DATA := $(PORT_TRACE_ROOT)/tests/cases/hash_vectors.hex
PORT_TRACE_FLAGS := --binary --timing -Wno-fatal -j $(PORT_TRACE_THREADS)
# the new side is the project's RTL
PORT_TRACE_DESIGN := $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PORT_TRACE_ROOT)/design.json)
PORT_TRACE_NEW_RTL := $(addprefix $(PORT_TRACE_ROOT)/,$(PORT_TRACE_DESIGN))

.PHONY: port-trace-compare port-trace-compare-bad

# rebuild on a change of content, not of file dates; the reference RTL and both benches are keyed
# by the reference commit
ifneq ($(filter port-trace%,$(MAKECMDGOALS)),)
$(shell mkdir -p $(PORT_TRACE_BUILD)/new $(PORT_TRACE_BUILD)/ref && \
  { git -C $(PORT_TRACE_ROOT) rev-parse $(PORT_TRACE_REF)^{commit} 2>&1; \
    cat $(PORT_TRACE_MODELS) $(PORT_TRACE_NEW_RTL) $(PORT_TRACE_BIND) 2>&1; \
    echo '$(PORT_TRACE_FLAGS)'; } | sha256sum > $(PORT_TRACE_BUILD)/new/sources.sha256.new && \
  (cmp -s $(PORT_TRACE_BUILD)/new/sources.sha256.new $(PORT_TRACE_BUILD)/new/sources.sha256 || \
   mv $(PORT_TRACE_BUILD)/new/sources.sha256.new $(PORT_TRACE_BUILD)/new/sources.sha256))
$(shell { git -C $(PORT_TRACE_ROOT) rev-parse $(PORT_TRACE_REF)^{commit} 2>&1; \
    cat $(PORT_TRACE_MODELS) $(PORT_TRACE_BIND) 2>&1; \
    echo '$(PORT_TRACE_FLAGS)'; } | sha256sum > $(PORT_TRACE_BUILD)/ref/sources.sha256.new && \
  (cmp -s $(PORT_TRACE_BUILD)/ref/sources.sha256.new $(PORT_TRACE_BUILD)/ref/sources.sha256 || \
   mv $(PORT_TRACE_BUILD)/ref/sources.sha256.new $(PORT_TRACE_BUILD)/ref/sources.sha256))
endif

# the reference commit's benches, as committed
$(PORT_TRACE_BENCH_DIR)/bench.list: $(PORT_TRACE_BUILD)/ref/sources.sha256
	@rm -rf $(PORT_TRACE_BENCH_DIR) && mkdir -p $(PORT_TRACE_BENCH_DIR)
	@for file in $(PORT_TRACE_BENCH_FILES); do \
	  mkdir -p $(PORT_TRACE_BENCH_DIR)/$$(dirname $$file) && \
	  git -C $(PORT_TRACE_ROOT) show $(PORT_TRACE_REF):$$file > $(PORT_TRACE_BENCH_DIR)/$$file || exit 1; \
	  echo $(PORT_TRACE_BENCH_DIR)/$$file; \
	done > $@.part
	@mv $@.part $@
	@echo "benches: $$(wc -l < $@) files of $(PORT_TRACE_REF) in $(PORT_TRACE_BENCH_DIR)"

# reference RTL, every file of the reference commit's design.json as committed
$(PORT_TRACE_BUILD)/ref/rtl.list: $(PORT_TRACE_BUILD)/ref/sources.sha256
	@rm -rf $(PORT_TRACE_BUILD)/ref_rtl && mkdir -p $(PORT_TRACE_BUILD)/ref_rtl
	@git -C $(PORT_TRACE_ROOT) show $(PORT_TRACE_REF):design.json > $(PORT_TRACE_BUILD)/ref_rtl/design.json
	@cd $(PORT_TRACE_BUILD)/ref_rtl && \
	  files=$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') && \
	  for file in $$files; do \
	    mkdir -p $$(dirname $$file) && git -C $(PORT_TRACE_ROOT) show $(PORT_TRACE_REF):$$file > $$file || exit 1; \
	    echo $(PORT_TRACE_BUILD)/ref_rtl/$$file; \
	  done > $@.part
	@mv $@.part $@
	@echo "reference RTL: $$(wc -l < $@) files of $(PORT_TRACE_REF) in $(PORT_TRACE_BUILD)/ref_rtl"

$(PORT_TRACE_BUILD)/new/rtl.list: $(PORT_TRACE_BUILD)/new/sources.sha256
	@printf '%s\n' $(PORT_TRACE_NEW_RTL) > $@

# both benches on each side, the trace module bound into every instance of the block
$(PORT_TRACE_BUILD)/%/obj/arles_l2t_tb: $(PORT_TRACE_BUILD)/%/rtl.list $(PORT_TRACE_BENCH_DIR)/bench.list
	@rm -rf $(PORT_TRACE_BUILD)/$*/obj
	@$(SIM_VERILATE) $(PORT_TRACE_FLAGS) --top-module arles_l2t_tb --Mdir $(PORT_TRACE_BUILD)/$*/obj -o arles_l2t_tb \
	  $(PORT_TRACE_MODELS) $$(cat $<) $(PORT_TRACE_BENCH) $(PORT_TRACE_BIND) > $(PORT_TRACE_BUILD)/$*/build.log 2>&1 || \
	  { grep -E '%Error|error:' $(PORT_TRACE_BUILD)/$*/build.log | head -20; exit 1; }
	@echo "built the testbench on the $* RTL"

$(PORT_TRACE_BUILD)/%/four/arles_l2t_four_tb: $(PORT_TRACE_BUILD)/%/rtl.list $(PORT_TRACE_BENCH_DIR)/bench.list
	@rm -rf $(PORT_TRACE_BUILD)/$*/four
	@$(SIM_VERILATE) $(PORT_TRACE_FLAGS) --top-module arles_l2t_four_tb --Mdir $(PORT_TRACE_BUILD)/$*/four \
	  -o arles_l2t_four_tb $(PORT_TRACE_MODELS) $$(cat $<) $(PORT_TRACE_FOUR_BENCH) $(PORT_TRACE_BIND) \
	  > $(PORT_TRACE_BUILD)/$*/four_build.log 2>&1 || \
	  { grep -E '%Error|error:' $(PORT_TRACE_BUILD)/$*/four_build.log | head -20; exit 1; }
	@echo "built the four-instance bench on the $* RTL"

# A run on either side must end without a simulator error. Only the new side must also give
# BENCH PASS with no BENCH FAIL, because the reference is the behaviour to match, whatever its verdict.
define port_trace_run
@cd $(PORT_TRACE_ROOT) && log=$(basename $@).log && start=$$(date +%s.%N) && \
  timeout $(PORT_TRACE_TIMEOUT) $< $(2) +seed=$(PORT_TRACE_SEED) +period_ns=$(PORT_TRACE_PERIOD_NS) \
    +port_trace=$@.part > $$log 2>&1; status=$$?; \
  wall=$$(echo "$$(date +%s.%N) - $$start" | bc); echo "wall seconds $$wall" >> $$log; \
  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=passed; else verdict=failed; fi; \
  if [ $$status != 0 ]; then echo "$(1) $*: the simulator exited with $$status, see $$log"; exit 1; fi; \
  if [ $(1) = new ] && [ $$verdict = failed ]; then echo "$(1) $*: bench failed, see $$log"; exit 1; fi; \
  mv $@.part $@; printf '%s %-15s bench %s, %.1f s\n' $(1) $* $$verdict $$wall
endef

port_trace_runs = $(foreach run,$(2),$(PORT_TRACE_BUILD)/$(1)/$(run).trace)
port_trace_late = $(if $(filter late%,$(1)),+late_pipe=$(patsubst late%,%,$(1)))

$(call port_trace_runs,ref,$(PORT_TRACE_RUNS)): $(PORT_TRACE_BUILD)/ref/%.trace: \
  $(PORT_TRACE_BUILD)/ref/obj/arles_l2t_tb $(PORT_TRACE_DATA)
	$(call port_trace_run,ref,+test=$*)

$(call port_trace_runs,new,$(PORT_TRACE_RUNS)): $(PORT_TRACE_BUILD)/new/%.trace: \
  $(PORT_TRACE_BUILD)/new/obj/arles_l2t_tb $(PORT_TRACE_DATA)
	$(call port_trace_run,new,+test=$*)

$(call port_trace_runs,ref,$(PORT_TRACE_FOUR_RUNS)): $(PORT_TRACE_BUILD)/ref/%.trace: \
  $(PORT_TRACE_BUILD)/ref/four/arles_l2t_four_tb $(PORT_TRACE_DATA)
	$(call port_trace_run,ref,$(call port_trace_late,$*))

$(call port_trace_runs,new,$(PORT_TRACE_FOUR_RUNS)): $(PORT_TRACE_BUILD)/new/%.trace: \
  $(PORT_TRACE_BUILD)/new/four/arles_l2t_four_tb $(PORT_TRACE_DATA)
	$(call port_trace_run,new,$(call port_trace_late,$*))

# STATUS bits 3:2 may be set on the new side where the reference RTL has no error flags
port-trace-compare: port-trace-runs-listed \
  $(foreach side,ref new,$(call port_trace_runs,$(side),$(PORT_TRACE_RUNS) $(PORT_TRACE_FOUR_RUNS)))
	@$(PYTHON) $(PORT_TRACE_SCRIPT) compare --allow-status-flags $(PORT_TRACE_BUILD)/ref $(PORT_TRACE_BUILD)/new \
	  $(PORT_TRACE_RUNS) $(PORT_TRACE_FOUR_RUNS)

.PHONY: port-trace-runs-listed
port-trace-runs-listed:
	@test -n "$(PORT_TRACE_RUNS)" || { echo "port trace: no testbench runs in design.json of $(PORT_TRACE_REF)"; exit 1; }

# bad copies of real traces, each compared with its original, must fail with the message given
PORT_TRACE_BAD := $(PORT_TRACE_BUILD)/bad

port_trace_expect = \
  if $(PYTHON) $(PORT_TRACE_SCRIPT) compare --allow-status-flags $(PORT_TRACE_BUILD)/new $(PORT_TRACE_BAD)/$(1) $(2) \
    > $(PORT_TRACE_BAD)/$(1).log 2>&1; then \
    echo "$(1): comparison passed on a bad trace"; failed=1; \
  elif grep -qE '$(3)' $(PORT_TRACE_BAD)/$(1).log; then \
    echo "$(1): caught, $$(grep -m 1 -E '$(3)' $(PORT_TRACE_BAD)/$(1).log)"; \
  else echo "$(1): failed without the expected message, see $(PORT_TRACE_BAD)/$(1).log"; failed=1; fi

# the new side with STATUS bits 3:2 set on its STATUS reads must pass, with the lines listed
port_trace_allow = \
  if ! $(PYTHON) $(PORT_TRACE_SCRIPT) compare --allow-status-flags $(PORT_TRACE_BUILD)/new $(PORT_TRACE_BAD)/$(1) $(2) \
    > $(PORT_TRACE_BAD)/$(1).log 2>&1; then \
    echo "$(1): comparison failed on allowed differences, see $(PORT_TRACE_BAD)/$(1).log"; failed=1; \
  elif grep -q ': allowed, ' $(PORT_TRACE_BAD)/$(1).log; then \
    echo "$(1): passed, listing $$(grep -m 1 ": allowed, " $(PORT_TRACE_BAD)/$(1).log)"; \
  else echo "$(1): passed without listing its differences, see $(PORT_TRACE_BAD)/$(1).log"; failed=1; fi

port-trace-compare-bad: $(call port_trace_runs,new,workload late2)
	@rm -rf $(PORT_TRACE_BAD)
	@mkdir -p $(PORT_TRACE_BAD)/port $(PORT_TRACE_BAD)/domain $(PORT_TRACE_BAD)/truncated $(PORT_TRACE_BAD)/cut \
	  $(PORT_TRACE_BAD)/empty $(PORT_TRACE_BAD)/status_flags $(PORT_TRACE_BAD)/status_other_bit \
	  $(PORT_TRACE_BAD)/status_other_register
	@$(PYTHON) $(PORT_TRACE_SCRIPT) set $(PORT_TRACE_BUILD)/new/workload.trace \
	  $(PORT_TRACE_BAD)/status_flags/workload.trace --instance arles_l2t_tb.dut --address 0x0008 --mask 0xC
	@$(PYTHON) $(PORT_TRACE_SCRIPT) set $(PORT_TRACE_BUILD)/new/workload.trace \
	  $(PORT_TRACE_BAD)/status_other_bit/workload.trace --instance arles_l2t_tb.dut --address 0x0008 --mask 0x1C
	@$(PYTHON) $(PORT_TRACE_SCRIPT) set $(PORT_TRACE_BUILD)/new/workload.trace \
	  $(PORT_TRACE_BAD)/status_other_register/workload.trace --instance arles_l2t_tb.dut --address 0x0058 --mask 0xC
	@$(PYTHON) $(PORT_TRACE_SCRIPT) shift $(PORT_TRACE_BUILD)/new/workload.trace $(PORT_TRACE_BAD)/port/workload.trace \
	  --instance arles_l2t_tb.dut --port lookup_result_valid
	@$(PYTHON) $(PORT_TRACE_SCRIPT) shift $(PORT_TRACE_BUILD)/new/late2.trace $(PORT_TRACE_BAD)/domain/late2.trace \
	  --instance 'arles_l2t_four_tb.gen_pipe[2].u_pipe' --domain reg
	@lines=$$(wc -l < $(PORT_TRACE_BUILD)/new/workload.trace) && \
	  head -n $$((lines / 2)) $(PORT_TRACE_BUILD)/new/workload.trace > $(PORT_TRACE_BAD)/truncated/workload.trace
	@bytes=$$(wc -c < $(PORT_TRACE_BUILD)/new/workload.trace) && \
	  head -c $$((bytes / 2 + 7)) $(PORT_TRACE_BUILD)/new/workload.trace > $(PORT_TRACE_BAD)/cut/workload.trace
	@: > $(PORT_TRACE_BAD)/empty/workload.trace
	@failed=0; \
	$(call port_trace_expect,port,workload,arles_l2t_tb\.dut core: first difference at cycle [0-9]+ in lookup_result_valid [0-9] -> [0-9]$$); \
	$(call port_trace_expect,domain,late2,gen_pipe\[2\]\.u_pipe reg: first difference at cycle [0-9]+); \
	$(call port_trace_expect,truncated,workload,arles_l2t_tb\.dut core: line counts differ); \
	$(call port_trace_expect,cut,workload,workload\.trace:[0-9]+: last line cut short); \
	$(call port_trace_expect,empty,workload,workload\.trace: empty$$); \
	$(call port_trace_expect,status_other_bit,workload,arles_l2t_tb\.dut reg: cycle [0-9]+ reg_rdata [0-9a-f]+ -> [0-9a-f]+ on a read of STATUS. in bits 0x00000010 outside 3:2); \
	$(call port_trace_expect,status_other_register,workload,arles_l2t_tb\.dut reg: cycle [0-9]+ reg_rdata [0-9a-f]+ -> [0-9a-f]+ on a read of 0x0058. not of STATUS); \
	$(call port_trace_allow,status_flags,workload); \
	if [ $$failed = 0 ]; then echo "port-trace-compare-bad PASS: every bad trace failed the comparison as expected"; \
	else echo "port-trace-compare-bad FAIL"; exit 1; fi
