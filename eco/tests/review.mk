# Review benches of the ECO's STATUS error flags. They read the register block from the patched copy
# (ECO_REGISTERS) and, where a run must fail on the released block, the frozen one.
ECO_REGISTERS = $(ECO_COPY)/rtl/l2t_registers.sv
FROZEN_REGISTERS = $(REVIEW_ROOT)/rtl/l2t_registers.sv

status-flags status-flags-bad status-monitor status-monitor-bad status-multi status-multi-bad eco-patch-empty: eco-copy

# The STATUS error flags on the register path alone: both reset synchronizers, the bridge and the
# register block, with the events driven at the block's inputs and a model of the flags and their
# counters on the core edges. FLAGS_RTL names a copy of rtl/l2t_registers.sv.
FLAGS_RTL ?= $(ECO_REGISTERS)
FLAGS_NAME ?= rtl
FLAGS_SEED ?= 1
FLAGS_TRANSFERS ?= 3000
FLAGS_BUILD ?= $(REVIEW_ROOT)/build/review_eco/status_flags
FLAGS_DIR = $(FLAGS_BUILD)/$(FLAGS_NAME)
FLAGS_SOURCES = $(REVIEW_ROOT)/sim/ICGx2_ASAP7_75t_L.sv $(addprefix $(REVIEW_ROOT)/rtl/,l2t_sync.sv l2t_reset_sync.sv \
	l2t_clock_gate.sv l2t_reg_bridge.sv) $(abspath $(FLAGS_RTL)) $(REVIEW_ROOT)/tb/arles_l2t_tb_pkg.sv \
	$(REVIEW_ROOT)/eco/tests/status_flags_tb.sv
FLAGS_PLUSARGS = +seed=$(FLAGS_SEED) +transfers=$(FLAGS_TRANSFERS)

.PHONY: status-flags status-flags-bad

# a run passes on its passed line and BENCH PASS with no error line, in two states and in four
status-flags:
	@rm -rf $(FLAGS_DIR) && mkdir -p $(FLAGS_DIR)
	@$(SIM_VERILATE) --binary --timing -Wno-fatal -j $(REVIEW_THREADS) --top-module status_flags_tb \
	  --Mdir $(FLAGS_DIR)/obj -o status_flags_tb $(FLAGS_SOURCES) > $(FLAGS_DIR)/build.log 2>&1 || \
	  { grep -E '%Error|error:' $(FLAGS_DIR)/build.log | head -20; exit 1; }
	@failed=0; \
	timeout $(REVIEW_TIMEOUT) $(FLAGS_DIR)/obj/status_flags_tb $(FLAGS_PLUSARGS) > $(FLAGS_DIR)/two_state.log 2>&1; \
	status=$$?; grep -E '^(CASE|REVIEW ERROR)' $(FLAGS_DIR)/two_state.log | head -8; \
	if [ $$status != 0 ] || ! grep -q '^CASE status_flags: passed' $(FLAGS_DIR)/two_state.log || \
	  ! grep -q '^BENCH PASS$$' $(FLAGS_DIR)/two_state.log || grep -q 'REVIEW ERROR' $(FLAGS_DIR)/two_state.log; then \
	  echo "two states failed (exit $$status), see $(FLAGS_DIR)/two_state.log"; failed=1; fi; \
	timeout $(REVIEW_TIMEOUT) $(SIM) $(call SIM_TOP,status_flags_tb) $(call SIM_THREADS,$(REVIEW_THREADS),$(REVIEW_THREADS)) \
	  --seed $(FLAGS_SEED) $(FLAGS_SOURCES) $(FLAGS_PLUSARGS) > $(FLAGS_DIR)/four_state.log 2>&1; \
	status=$$?; grep -E '^(CASE|REVIEW ERROR)' $(FLAGS_DIR)/four_state.log | head -8; \
	if [ $$status != 0 ] || ! grep -q '^CASE status_flags: passed' $(FLAGS_DIR)/four_state.log || \
	  ! grep -q '^BENCH PASS$$' $(FLAGS_DIR)/four_state.log || grep -q 'REVIEW ERROR' $(FLAGS_DIR)/four_state.log; then \
	  echo "four states failed (exit $$status), see $(FLAGS_DIR)/four_state.log"; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "status-flags PASS on $(FLAGS_NAME)"; else echo "status-flags FAIL on $(FLAGS_NAME)"; exit 1; fi

# Changed copies of the register block, each of which the run must fail: the Release 1.4 block, a
# clear that beats a count at its edge, bank 7 or stream 3 not setting its flag, STREAM_DROP cleared
# by bit 2, a write of any register clearing, the flag set from the event input an edge before its
# counter counts, bits 3:2 swapped on a read, MIRROR_ERROR kept through core reset, a write applied
# at every edge of its request, the read data taken at every edge rather than at the access, and
# flags set only by a lone event (the lone edits are defined with the block-level run below).
FLAGS_FAULTS ?= release_1_4 count_loses bank7_unseen stream3_unseen wrong_bit any_address raw_event read_swapped \
	kept_in_reset every_edge rdata_free mirror_lone stream_lone
flags_edit_count_loses := s%mirror_error <= (|mirror_error_event) | (mirror_error & !(status_write & bridge_wdata\[2\]));%mirror_error <= ((|mirror_error_event) | mirror_error) \& !(status_write \& bridge_wdata[2]);%
flags_edit_bank7_unseen := s%mirror_error <= (|mirror_error_event)%mirror_error <= (|mirror_error_event[6:0])%
flags_edit_stream3_unseen := s%stream_drop <= (|stream_drop_event)%stream_drop <= (|stream_drop_event[2:0])%
flags_edit_wrong_bit := s%(stream_drop & !(status_write & bridge_wdata\[3\]))%(stream_drop \& !(status_write \& bridge_wdata[2]))%
flags_edit_any_address := s%assign status_write = write & (word_address == ADDRESS_STATUS);%assign status_write = write;%
flags_edit_raw_event := s%mirror_error <= (|mirror_error_event)%mirror_error <= (|ev_mirror_error)%
flags_edit_read_swapped := s%{28'd0, stream_drop, mirror_error, cmd_busy, clear_done}%{28'd0, mirror_error, stream_drop, cmd_busy, clear_done}%
flags_edit_kept_in_reset := /mirror_error <= 1'b0;/d
flags_edit_every_edge := s%assign access = request_synced & !core_ack;%assign access = request_synced;%
flags_edit_rdata_free := s%always_ff @(posedge rdata_clk)%always_ff @(posedge clk)%

status-flags-bad:
	@failed=0; for fault in $(FLAGS_FAULTS); do \
	  dir=$(FLAGS_BUILD)/bad_$$fault; mkdir -p $$dir; copy=$$dir/l2t_registers.sv; \
	  case $$fault in \
	    release_1_4) cp $(FROZEN_REGISTERS) $$copy;; \
	    count_loses) sed "$(flags_edit_count_loses)" $(ECO_REGISTERS) > $$copy;; \
	    bank7_unseen) sed "$(flags_edit_bank7_unseen)" $(ECO_REGISTERS) > $$copy;; \
	    stream3_unseen) sed "$(flags_edit_stream3_unseen)" $(ECO_REGISTERS) > $$copy;; \
	    wrong_bit) sed "$(flags_edit_wrong_bit)" $(ECO_REGISTERS) > $$copy;; \
	    any_address) sed "$(flags_edit_any_address)" $(ECO_REGISTERS) > $$copy;; \
	    raw_event) sed "$(flags_edit_raw_event)" $(ECO_REGISTERS) > $$copy;; \
	    read_swapped) sed "$(flags_edit_read_swapped)" $(ECO_REGISTERS) > $$copy;; \
	    kept_in_reset) sed "$(flags_edit_kept_in_reset)" $(ECO_REGISTERS) > $$copy;; \
	    every_edge) sed "$(flags_edit_every_edge)" $(ECO_REGISTERS) > $$copy;; \
	    rdata_free) sed "$(flags_edit_rdata_free)" $(ECO_REGISTERS) > $$copy;; \
	    mirror_lone) sed '$(flags_edit_mirror_lone)' $(ECO_REGISTERS) > $$copy;; \
	    stream_lone) sed '$(flags_edit_stream_lone)' $(ECO_REGISTERS) > $$copy;; \
	    *) echo "$$fault: no such fault"; failed=1; continue;; \
	  esac; \
	  if cmp -s $(ECO_REGISTERS) $$copy; then echo "$$fault: the copy did not change"; failed=1; continue; fi; \
	  if $(MAKE) --no-print-directory -C $(REVIEW_ROOT) status-flags FLAGS_NAME=bad_$$fault/run \
	       FLAGS_RTL=$$copy > $$dir/result.log 2>&1; then \
	    echo "$$fault: NOT CAUGHT"; failed=1; \
	  else echo "$$fault: caught, $$(grep -m 1 'REVIEW ERROR' $$dir/result.log | sed 's/^ *//')"; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "status-flags-bad PASS: every changed copy failed the run"; \
	else echo "status-flags-bad FAIL"; exit 1; fi

# The main testbench's runs with a watch on the flags of its block at every core edge, and the
# causes of each counter that the runs reach. MONITOR_RTL names a copy of rtl/l2t_registers.sv.
MONITOR_RTL ?= $(ECO_REGISTERS)
MONITOR_NAME ?= rtl
MONITOR_TESTS ?= registers bad_words full_bucket core_reset reg_reset workload
MONITOR_SEED ?= 1
MONITOR_BUILD ?= $(REVIEW_ROOT)/build/review_eco/status_monitor
MONITOR_DIR = $(MONITOR_BUILD)/$(MONITOR_NAME)
MONITOR_RTL_FILES = $(foreach file,$(REVIEW_DESIGN),$(if $(filter rtl/l2t_registers.sv,$(file)),$(abspath $(MONITOR_RTL)),$(REVIEW_ROOT)/$(file)))
MONITOR_SOURCES = $(REVIEW_MACROS) $(REVIEW_ROOT)/sim/ICGx2_ASAP7_75t_L.sv $(MONITOR_RTL_FILES) $(REVIEW_ROOT)/tb/arles_l2t_tb_pkg.sv \
	$(ECO_COPY)/tb/arles_l2t_tb.sv $(REVIEW_ROOT)/eco/tests/status_flags_monitor.sv

.PHONY: status-monitor status-monitor-bad

# a run passes on the bench's BENCH PASS and the watch's MONITOR PASS, with no error line
status-monitor:
	@rm -rf $(MONITOR_DIR) && mkdir -p $(MONITOR_DIR)
	@$(SIM_VERILATE) --binary --timing -Wno-fatal -j $(REVIEW_THREADS) --top-module status_flags_monitor \
	  --Mdir $(MONITOR_DIR)/obj -o status_flags_monitor $(MONITOR_SOURCES) > $(MONITOR_DIR)/build.log 2>&1 || \
	  { grep -E '%Error|error:' $(MONITOR_DIR)/build.log | head -20; exit 1; }
	@cd $(REVIEW_ROOT) && failed=0 && for name in $(MONITOR_TESTS); do \
	  log=$(MONITOR_DIR)/$$name.log; \
	  timeout $(REVIEW_TIMEOUT) $(MONITOR_DIR)/obj/status_flags_monitor +test=$$name +seed=$(MONITOR_SEED) > $$log 2>&1; \
	  status=$$?; echo "$$name:"; grep -E '^(COVER|MONITOR|REVIEW ERROR)' $$log | head -24 | sed 's/^/  /'; \
	  if [ $$status = 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log && grep -q '^MONITOR PASS$$' $$log && \
	    ! grep -q 'REVIEW ERROR' $$log; then :; \
	  else echo "run $$name failed (exit $$status), see $$log"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "status-monitor PASS on $(MONITOR_NAME)"; else echo "status-monitor FAIL on $(MONITOR_NAME)"; exit 1; fi

# A clear that beats a count at its edge must fail the watch itself, not only the bench. The bench
# stops on its own failure before the watch's summary, so the watch's error line is what counts.
status-monitor-bad:
	@dir=$(MONITOR_BUILD)/bad_count_loses; mkdir -p $$dir; copy=$$dir/l2t_registers.sv; \
	sed "$(flags_edit_count_loses)" $(ECO_REGISTERS) > $$copy; \
	if cmp -s $(ECO_REGISTERS) $$copy; then echo "status-monitor-bad: the copy did not change"; exit 1; fi; \
	$(MAKE) --no-print-directory -C $(REVIEW_ROOT) status-monitor MONITOR_NAME=bad_count_loses/run \
	  MONITOR_RTL=$$copy MONITOR_TESTS=registers > $$dir/result.log 2>&1; \
	if grep -q '^  REVIEW ERROR' $$dir/result.log; then \
	  echo "status-monitor-bad PASS: $$(grep -m 1 'REVIEW ERROR' $$dir/result.log | sed 's/^ *//')"; \
	else tail -n 20 $$dir/result.log; echo "status-monitor-bad FAIL: the watch passed a clear that beats a count"; exit 1; fi

# Several causes of one counter at one edge, on the block's ports. MULTI_RTL names a copy of
# rtl/l2t_registers.sv.
MULTI_RTL ?= $(ECO_REGISTERS)
MULTI_NAME ?= rtl
MULTI_BUILD ?= $(REVIEW_ROOT)/build/review_eco/status_multi
MULTI_DIR = $(MULTI_BUILD)/$(MULTI_NAME)
MULTI_SOURCES = $(REVIEW_MACROS) $(REVIEW_ROOT)/sim/ICGx2_ASAP7_75t_L.sv \
	$(foreach file,$(REVIEW_DESIGN),$(if $(filter rtl/l2t_registers.sv,$(file)),$(abspath $(MULTI_RTL)),$(REVIEW_ROOT)/$(file))) \
	$(REVIEW_ROOT)/tb/arles_l2t_tb_pkg.sv $(REVIEW_ROOT)/eco/tests/status_multi_tb.sv

.PHONY: status-multi status-multi-bad

status-multi:
	@rm -rf $(MULTI_DIR) && mkdir -p $(MULTI_DIR)
	@$(SIM_VERILATE) --binary --timing -Wno-fatal -j $(REVIEW_THREADS) --top-module status_multi_tb \
	  --Mdir $(MULTI_DIR)/obj -o status_multi_tb $(MULTI_SOURCES) > $(MULTI_DIR)/build.log 2>&1 || \
	  { grep -E '%Error|error:' $(MULTI_DIR)/build.log | head -20; exit 1; }
	@failed=0; \
	timeout $(REVIEW_TIMEOUT) $(MULTI_DIR)/obj/status_multi_tb > $(MULTI_DIR)/two_state.log 2>&1; \
	status=$$?; grep -E '^(CASE|COVER|REVIEW ERROR)' $(MULTI_DIR)/two_state.log | head -8; \
	if [ $$status != 0 ] || ! grep -q '^CASE status_multi: passed' $(MULTI_DIR)/two_state.log || \
	  ! grep -q '^BENCH PASS$$' $(MULTI_DIR)/two_state.log || grep -q 'REVIEW ERROR' $(MULTI_DIR)/two_state.log; then \
	  echo "two states failed (exit $$status), see $(MULTI_DIR)/two_state.log"; failed=1; fi; \
	timeout $(REVIEW_TIMEOUT) $(SIM) $(call SIM_TOP,status_multi_tb) $(call SIM_THREADS,$(REVIEW_THREADS),$(REVIEW_THREADS)) \
	  --seed 1 $(MULTI_SOURCES) > $(MULTI_DIR)/four_state.log 2>&1; \
	status=$$?; grep -E '^(CASE|REVIEW ERROR)' $(MULTI_DIR)/four_state.log | head -8; \
	if [ $$status != 0 ] || ! grep -q '^CASE status_multi: passed' $(MULTI_DIR)/four_state.log || \
	  ! grep -q '^BENCH PASS$$' $(MULTI_DIR)/four_state.log || grep -q 'REVIEW ERROR' $(MULTI_DIR)/four_state.log; then \
	  echo "four states failed (exit $$status), see $(MULTI_DIR)/four_state.log"; failed=1; fi; \
	if [ $$failed = 0 ]; then echo "status-multi PASS on $(MULTI_NAME)"; else echo "status-multi FAIL on $(MULTI_NAME)"; exit 1; fi

# The Release 1.4 block, and flags that are set only by a lone event, must each fail.
MULTI_FAULTS ?= release_1_4 mirror_lone stream_lone
flags_edit_mirror_lone := s%mirror_error <= (|mirror_error_event)%mirror_error <= ($$onehot(mirror_error_event))%
flags_edit_stream_lone := s%stream_drop <= (|stream_drop_event)%stream_drop <= ($$onehot(stream_drop_event))%

status-multi-bad:
	@failed=0; for fault in $(MULTI_FAULTS); do \
	  dir=$(MULTI_BUILD)/bad_$$fault; mkdir -p $$dir; copy=$$dir/l2t_registers.sv; \
	  case $$fault in \
	    release_1_4) cp $(FROZEN_REGISTERS) $$copy;; \
	    mirror_lone) sed '$(flags_edit_mirror_lone)' $(ECO_REGISTERS) > $$copy;; \
	    stream_lone) sed '$(flags_edit_stream_lone)' $(ECO_REGISTERS) > $$copy;; \
	    *) echo "$$fault: no such fault"; failed=1; continue;; \
	  esac; \
	  if cmp -s $(ECO_REGISTERS) $$copy; then echo "$$fault: the copy did not change"; failed=1; continue; fi; \
	  if $(MAKE) --no-print-directory -C $(REVIEW_ROOT) status-multi MULTI_NAME=bad_$$fault/run \
	       MULTI_RTL=$$copy > $$dir/result.log 2>&1; then \
	    echo "$$fault: NOT CAUGHT"; failed=1; \
	  else echo "$$fault: caught, $$(grep -m 1 'REVIEW ERROR' $$dir/result.log | sed 's/^ *//')"; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "status-multi-bad PASS: every changed copy failed the run"; \
	else echo "status-multi-bad FAIL"; exit 1; fi

# The spare flops and tie cuts of a metal-only ECO, on its DEF (default the built ECO of the STATUS
# flags): each spare flop on a leaf of core_clk's own tree, the leaf that the patch step chose, its
# scan enable on the scan enable tree, and the flop threaded into a core_clk chain.
ECO_CHECK_BUILD ?= $(REVIEW_ROOT)/build/metal_eco
ECO_CHECK_DEF ?= $(ECO_CHECK_BUILD)/final/arles_l2t.def
ECO_CHECK_OUT ?= $(REVIEW_ROOT)/build/review_eco/eco_spares
ECO_CHECK_PLATFORM ?= $(or $(PLATFORM_DIR),/opt/orfs/flow/platforms/asap7)
ECO_SPARE_FLOPS = $(PYTHON) $(REVIEW_ROOT)/eco/tests/eco_spare_flops.py --base-def $(ECO_CHECK_BUILD)/base/arles_l2t.def \
	--patch $(ECO_CHECK_BUILD)/patch/patch.json --platform $(ECO_CHECK_PLATFORM)

.PHONY: eco-spare-flops eco-spare-flops-bad

eco-spare-flops:
	@$(ECO_SPARE_FLOPS) --def $(ECO_CHECK_DEF)

# Copies of the ECO layout's DEF, each with one pin moved, must each fail with their own fault: the
# first spare flop's clock on the control register's gated clock, or on a leaf of reg_clk, its scan
# enable on its cluster's tie, the chain link after it moved back to its tap, and an input of a used
# spare gate back on its cluster's tie.
ECO_SPARE_FAULTS ?= gated reg_clock enable_tied off_chain gate_tied
eco_spare_pin_gated := spare_mid_2_dff CLK
eco_spare_net_gated := _10062_
eco_spare_fault_gated := behind u_registers.u_control_gate.u_icg
eco_spare_pin_reg_clock := spare_mid_2_dff CLK
eco_spare_net_reg_clock := clknet_leaf_0_reg_clk
eco_spare_fault_reg_clock := a net of the reg_clk tree
eco_spare_pin_enable_tied := spare_mid_2_dff SE
eco_spare_net_enable_tied := spare_mid_2_low
eco_spare_fault_enable_tied := spare_mid_2_dff/SE is on spare_mid_2_low
eco_spare_pin_off_chain := gen_bank[5].u_bank.gen_entry[0].entry[12]$$_DFF_P_ SI
eco_spare_net_off_chain := _02222_
eco_spare_fault_off_chain := spare_mid_2_dff is on no chain
eco_spare_pin_gate_tied := spare_mid_2_nand2 A
eco_spare_net_gate_tied := spare_mid_2_high
eco_spare_fault_gate_tied := spare_mid_2_nand2/A is still on the tie net

eco-spare-flops-bad:
	@mkdir -p $(ECO_CHECK_OUT)
	@failed=0; for fault in $(ECO_SPARE_FAULTS); do \
	  case $$fault in \
	    gated) pin='$(eco_spare_pin_gated)'; net='$(eco_spare_net_gated)'; expect='$(eco_spare_fault_gated)';; \
	    reg_clock) pin='$(eco_spare_pin_reg_clock)'; net='$(eco_spare_net_reg_clock)'; expect='$(eco_spare_fault_reg_clock)';; \
	    enable_tied) pin='$(eco_spare_pin_enable_tied)'; net='$(eco_spare_net_enable_tied)'; expect='$(eco_spare_fault_enable_tied)';; \
	    off_chain) pin='$(eco_spare_pin_off_chain)'; net='$(eco_spare_net_off_chain)'; expect='$(eco_spare_fault_off_chain)';; \
	    gate_tied) pin='$(eco_spare_pin_gate_tied)'; net='$(eco_spare_net_gate_tied)'; expect='$(eco_spare_fault_gate_tied)';; \
	    *) echo "$$fault: no such fault"; failed=1; continue;; \
	  esac; \
	  copy=$(ECO_CHECK_OUT)/$$fault.def; \
	  $(PYTHON) $(REVIEW_ROOT)/eco/tests/def_move_pin.py --def $(ECO_CHECK_DEF) --out $$copy --pin $$pin --to $$net \
	    > $(ECO_CHECK_OUT)/$$fault.log 2>&1 || { cat $(ECO_CHECK_OUT)/$$fault.log; failed=1; continue; }; \
	  if $(ECO_SPARE_FLOPS) --def $$copy >> $(ECO_CHECK_OUT)/$$fault.log 2>&1; then \
	    echo "$$fault: NOT CAUGHT"; failed=1; \
	  elif grep -qF "$$expect" $(ECO_CHECK_OUT)/$$fault.log; then \
	    echo "$$fault: caught, $$(grep -m 1 -F "$$expect" $(ECO_CHECK_OUT)/$$fault.log)"; \
	  else tail -n 3 $(ECO_CHECK_OUT)/$$fault.log; echo "$$fault: failed for another reason"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "eco-spare-flops-bad PASS: every changed copy failed with its own fault"; \
	else echo "eco-spare-flops-bad FAIL"; exit 1; fi

# The empty-patch stops of the metal-only ECO, on the built ECO of the STATUS flags. A patch whose
# changed ends take spare cells but still compute their old data must stop the patch step
# (core_rdata[2] had the inverse of _39431_ and core_rdata[3] had _39438_, inputs in21 and in22 of
# the patch); ECO_EMPTY_REMAP names another mapping, such as the cmd_op rehearsal's bad case, which
# leaves the ends on a layout net, and ECO_PATCH_SCRIPT another copy of the patch step. Edits that wire the spares but move no changed end (ECO_UNREAD_EDITS,
# the ECO's edits with no sinks) must stop the layout step.
ECO_EMPTY_REMAP ?= $(PYTHON) $(REVIEW_ROOT)/eco/tests/remap_old_data.py out0=in0 out1=in1 out2=~in21 out3=in22
ECO_EMPTY_NAME ?= old_data
ECO_EMPTY_OUT = $(REVIEW_ROOT)/build/review_eco/eco_empty/$(ECO_EMPTY_NAME)
ECO_REVIEW_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(ECO_CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib) \
	$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(ECO_CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
	$(ECO_CHECK_PLATFORM)/lib/NLDM/fakeram_256x128.lib $(ECO_CHECK_PLATFORM)/lib/NLDM/fakeram7_256x32.lib
ECO_REVIEW_RTL = $(foreach file,$(REVIEW_DESIGN),$(if $(filter rtl/l2t_registers.sv,$(file)),$(ECO_REGISTERS),$(REVIEW_ROOT)/$(file)))
ECO_PATCH_SCRIPT ?= $(REVIEW_ROOT)/scripts/eco_patch.py
ECO_UNREAD_OUT ?= $(REVIEW_ROOT)/build/review_eco/eco_unread
ECO_UNREAD_EDITS ?= $(ECO_UNREAD_OUT)/edits.tcl

.PHONY: eco-patch-empty eco-layout-unread

eco-patch-empty:
	@rm -rf $(ECO_EMPTY_OUT) && mkdir -p $(ECO_EMPTY_OUT)
	@if timeout $(REVIEW_TIMEOUT) $(PYTHON) $(ECO_PATCH_SCRIPT) --liberty $(ECO_REVIEW_LIBERTY) \
	    --blocks fakeram_256x128 fakeram7_256x32 --hold scan_en=0 scan_mode=0 --ignore 'port scan_out*' --spares 'spare_*' \
	    --remap '$(ECO_EMPTY_REMAP)' --register-place readers-inputs --new $(ECO_CHECK_BUILD)/synth/arles_l2t.v \
	    --layout $(ECO_CHECK_BUILD)/base/arles_l2t.v --def $(ECO_CHECK_BUILD)/base/arles_l2t.def --rtl $(ECO_REVIEW_RTL) \
	    --changed-rtl $(ECO_REGISTERS) --out $(ECO_EMPTY_OUT) > $(ECO_EMPTY_OUT)/log.txt 2>&1; then \
	  grep -A4 '^mapped patch' $(ECO_EMPTY_OUT)/log.txt; \
	  echo "eco-patch-empty FAIL: the patch step passed a patch whose changed ends keep their old data ($(ECO_EMPTY_NAME))"; exit 1; \
	else tail -n 1 $(ECO_EMPTY_OUT)/log.txt; echo "eco-patch-empty PASS: the patch step stopped ($(ECO_EMPTY_NAME))"; fi

$(ECO_UNREAD_OUT)/edits.tcl: $(ECO_CHECK_BUILD)/patch/edits.tcl
	@mkdir -p $(@D)
	@awk '/^set eco_sinks [{]/ { print "set eco_sinks {}"; skip = 1; next } skip && /^[}]/ { skip = 0; next } !skip { print }' $< > $@
	@grep -q '^set eco_sinks {}$$' $@ && grep -q '^set eco_spares {' $@ || { echo "the edits' sinks could not be emptied"; exit 1; }

eco-layout-unread: $(ECO_UNREAD_EDITS)
	@rm -rf $(ECO_UNREAD_OUT)/route && mkdir -p $(ECO_UNREAD_OUT)/route
	@if cd $(REVIEW_ROOT) && DESIGN_TOP=arles_l2t THREADS=$(REVIEW_THREADS) PLATFORM_DIR=$(ECO_CHECK_PLATFORM) FLOW_DIR=$(REVIEW_ROOT)/flow \
	    HOOK_DIR=$(HOOK_DIR) CORE_PERIOD=800 WRITE_QUEUE_DEPTH=4 PNR_RUN="$(PNR) -threads $(REVIEW_THREADS) -exit" \
	    ECO_MASKS=M1,V1,M2,V2,M3 BASE_DIR=$(ECO_CHECK_BUILD)/base EDITS_FILE=$(ECO_UNREAD_EDITS) ECO_LAYERS=M2-M3 \
	    SDC_FILE=$(REVIEW_ROOT)/constraints/func.sdc SHIFT_SDC_FILE=$(REVIEW_ROOT)/constraints/shift.sdc \
	    STAGE_DIR=$(ECO_UNREAD_OUT)/route timeout $(REVIEW_TIMEOUT) $(PNR) -threads $(REVIEW_THREADS) -exit \
	    $(REVIEW_ROOT)/flow/metal_eco.tcl > $(ECO_UNREAD_OUT)/route/log.txt 2>&1; then \
	  grep -E 'spares used|every cell kept' $(ECO_UNREAD_OUT)/route/log.txt; \
	  echo "eco-layout-unread FAIL: the layout step passed edits that move no changed end"; exit 1; \
	elif grep -q "the ECO netlist equals the base's" $(ECO_UNREAD_OUT)/route/log.txt; then \
	  grep -m 1 "the ECO netlist equals" $(ECO_UNREAD_OUT)/route/log.txt; echo "eco-layout-unread PASS: the layout step stopped"; \
	else tail -n 5 $(ECO_UNREAD_OUT)/route/log.txt; echo "eco-layout-unread FAIL: the layout step stopped for another reason"; exit 1; fi

# The dont_touch marks of the spares and of the tie nets that still hold spares, in a routed database
# (default the built ECO's), with the spares that its patch used; the bad case clears the mark of
# the first used spare in the session.
ECO_MARK_DATABASE ?= $(ECO_CHECK_BUILD)/route/arles_l2t.odb
ECO_MARK_OUT ?= $(REVIEW_ROOT)/build/review_eco/eco_marks
ECO_MARK_USED = $(shell $(PYTHON) -c 'import json, sys; patch = json.load(open(sys.argv[1])); \
	print(" ".join(sorted({item["spare"] for item in patch["spares"]} | {item["spare"] for item in patch["registers"]})))' \
	$(ECO_CHECK_BUILD)/patch/patch.json 2>/dev/null)
ECO_MARK_CLEAR ?=

.PHONY: eco-spare-marks eco-spare-marks-bad

eco-spare-marks:
	@test -f $(ECO_MARK_DATABASE) || { echo "eco-spare-marks: no database $(ECO_MARK_DATABASE)"; exit 1; }
	@test -n '$(ECO_MARK_USED)' || { echo "eco-spare-marks: no used spare in $(ECO_CHECK_BUILD)/patch/patch.json"; exit 1; }
	@mkdir -p $(ECO_MARK_OUT); out=$(ECO_MARK_OUT)/marks$(if $(ECO_MARK_CLEAR),_cleared); rm -f $$out.txt; \
	DATABASE=$(ECO_MARK_DATABASE) USED_SPARES='$(ECO_MARK_USED)' CLEAR_MARK='$(ECO_MARK_CLEAR)' OUT_FILE=$$out.txt \
	  timeout $(REVIEW_TIMEOUT) $(PNR) -threads $(REVIEW_THREADS) -exit $(REVIEW_ROOT)/eco/tests/spare_dont_touch.tcl > $$out.log 2>&1; \
	status=$$?; cat $$out.txt 2>/dev/null || tail -n 5 $$out.log; \
	test $$status = 0 && grep -q '^spare dont_touch: PASS$$' $$out.txt

eco-spare-marks-bad:
	@if $(MAKE) --no-print-directory -C $(REVIEW_ROOT) eco-spare-marks \
	     ECO_MARK_CLEAR=$(firstword $(ECO_MARK_USED)) > $(ECO_MARK_OUT)/bad.log 2>&1; then \
	  echo "eco-spare-marks-bad FAIL: the check passed a used spare without its mark"; exit 1; \
	elif grep -q '^FAULT used spare $(firstword $(ECO_MARK_USED)) has no dont_touch' $(ECO_MARK_OUT)/bad.log; then \
	  echo "eco-spare-marks-bad PASS: $$(grep -m 1 '^FAULT' $(ECO_MARK_OUT)/bad.log)"; \
	else tail -n 5 $(ECO_MARK_OUT)/bad.log; echo "eco-spare-marks-bad FAIL: failed for another reason"; exit 1; fi

# The same block-level case on a netlist, in four states with the kit's cell models (default the built
# ECO's final netlist); the base layout's netlist, which lacks the patch, must fail it.
MULTI_NETLIST ?= $(ECO_CHECK_BUILD)/final/arles_l2t.v
MULTI_NETLIST_NAME ?= eco
MULTI_NETLIST_DIR = $(MULTI_BUILD)/netlist_$(MULTI_NETLIST_NAME)

.PHONY: status-multi-netlist status-multi-netlist-bad

status-multi-netlist:
	@test -f $(MULTI_NETLIST) || { echo "status-multi-netlist: netlist $(MULTI_NETLIST) not found"; exit 1; }
	@rm -rf $(MULTI_NETLIST_DIR) && mkdir -p $(MULTI_NETLIST_DIR)
	@$(PYTHON) $(REVIEW_ROOT)/scripts/scan/kit_cells.py --netlist $(MULTI_NETLIST) --out $(MULTI_NETLIST_DIR)/cells.v \
	  > $(MULTI_NETLIST_DIR)/cells.log 2>&1 || { cat $(MULTI_NETLIST_DIR)/cells.log; exit 1; }
	@cd $(REVIEW_ROOT) && timeout $(REVIEW_TIMEOUT) $(SIM_GATE) $(call SIM_GATE_OPTIONS,status_multi_tb,1,$(REVIEW_THREADS)) \
	  +define+NETLIST_RUN $(MULTI_NETLIST_DIR)/cells.v $(REVIEW_MACROS) $(MULTI_NETLIST) $(REVIEW_ROOT)/tb/arles_l2t_tb_pkg.sv \
	  $(REVIEW_ROOT)/eco/tests/status_multi_tb.sv > $(MULTI_NETLIST_DIR)/run.log 2>&1; status=$$?; \
	grep -E '^(CASE|REVIEW ERROR)' $(MULTI_NETLIST_DIR)/run.log | head -8; \
	if [ $$status = 0 ] && grep -q '^CASE status_multi: passed' $(MULTI_NETLIST_DIR)/run.log && \
	  grep -q '^BENCH PASS$$' $(MULTI_NETLIST_DIR)/run.log && ! grep -q 'REVIEW ERROR' $(MULTI_NETLIST_DIR)/run.log; then \
	  echo "status-multi-netlist PASS on $(MULTI_NETLIST)"; \
	else echo "status-multi-netlist FAIL on $(MULTI_NETLIST) (exit $$status), see $(MULTI_NETLIST_DIR)/run.log"; exit 1; fi

status-multi-netlist-bad:
	@mkdir -p $(MULTI_BUILD)
	@if $(MAKE) --no-print-directory -C $(REVIEW_ROOT) status-multi-netlist \
	     MULTI_NETLIST=$(ECO_CHECK_BUILD)/base/arles_l2t.v MULTI_NETLIST_NAME=base > $(MULTI_BUILD)/netlist_bad.log 2>&1; then \
	  echo "status-multi-netlist-bad FAIL: the base netlist passed"; exit 1; \
	else echo "status-multi-netlist-bad PASS: $$(grep -m 1 'REVIEW ERROR' $(MULTI_BUILD)/netlist_bad.log | sed 's/^ *//')"; fi
