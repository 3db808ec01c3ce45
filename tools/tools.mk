# team tools, named only here
SIM          ?= poppy sim
SIM_VERILATE ?= poppy verilate
SYNTH        ?= gatesyn
PNR          ?= laypnr
EQUIV        ?= eqcheck

# how the flow runs them
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SYNTH_RUN ?= $(SYNTH) $(TOOLS_DIR)/synth.tcl
PNR_RUN   ?= $(PNR) -threads $(THREADS) -exit
EQUIV_RUN ?= $(TOOLS_DIR)/equiv.sh
HOOK_DIR  ?= $(TOOLS_DIR)/hooks

# gate-level runs from an unknown start: specify blocks off, top, seed and threads pinned
SIM_GATE ?= $(SIM) -nospecify
SIM_GATE_OPTIONS = --top $(1) --seed $(2) --threads $(3) --build-threads $(3)

# random and all-ones start states of the named modules
SIM_RANDOM_START = --two-state=random:$(1) $(foreach module,$(2),--two-state-module $(module))
SIM_ONES_START = --two-state=1 $(foreach module,$(1),--two-state-module $(module))

# the simulator's top and thread options
SIM_TOP = --top $(1)
SIM_THREADS = --threads $(1) --build-threads $(2)

# the metal-only ECO's patch, mapped onto the masters of the free spares
ECO_REMAP_RUN ?= $(SYNTH) $(TOOLS_DIR)/eco_remap.tcl
