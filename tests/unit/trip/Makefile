HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
BUILD ?= $(ROOT)/build/rtl_trip/unit
SEEDS ?= 1 2 3
FRAMES ?= 600

# SIMULATOR
# tools/sim.mk gives $(call SIMULATE,FILE_LIST,TOP,PLUSARGS,PARAMETERS).
include $(ROOT)/tools/sim.mk

ifeq ($(strip $(SIMULATE)),)
$(error tools/sim.mk gives no SIMULATE command for the testbenches)
endif

# The RTL of the trip path, without the testbench and the simulation models
TRIP_RTL := $(filter ../../../rtl/%,$(shell cat $(HERE)/trip.f))
TRIP_RTL := $(TRIP_RTL:../../../%=$(ROOT)/%)
GATE_MODEL := $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_4.v
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: all lint random window storage set-window
all: lint random window storage set-window

lint:
	verilator --lint-only -Wall --top-module trip_path $(HERE)/lint.vlt $(filter-out %sram_256x32.v,$(TRIP_RTL)) $(GATE_MODEL)
	yosys -q -p "read_liberty -lib $(KIT_LIB); read_slang $(filter-out %sram_256x32.v,$(TRIP_RTL)); \
	  hierarchy -top trip_path; proc; check -assert"

# $(call check_run,COMMAND,LOG) passes only on exit 0 and the testbench's closing line
define check_run
	@mkdir -p $(BUILD)
	@cd $(BUILD) && $(1) > $(2).log 2>&1; status=$$?; tail -n 1 $(2).log; \
	  test $$status -eq 0 && tail -n 1 $(2).log | grep -q '^1 passed, 0 failed$$' \
	  || { echo "$(2): failed, see $(BUILD)/$(2).log"; exit 1; }
endef

# Random traffic, latency, clears and the watchdog, one run per seed
random: $(SEEDS:%=random-seed-%)

random-seed-%:
	$(call check_run,$(call SIMULATE,$(HERE)/trip.f,trip_path_tb,+seed=$* +frames=$(FRAMES)),random_seed$*)

# Long enough for the 10 ms window to fill and its oldest sub-block to leave: 14,500 frames
window:
	$(call check_run,$(call SIMULATE,$(HERE)/trip.f,trip_path_tb,+seed=9 +frames=14500),window)

# Storage without reset: a random start of the units that hold it and of their commit gates, one run per seed
STORAGE_LIST ?= $(HERE)/storage.f
STORAGE_MODULES := power_monitor channel_status trip_sequencer

storage: $(SEEDS:%=storage-seed-%)

storage-seed-%:
	$(call check_run,$(call SIMULATE_RANDOM_START,$(STORAGE_LIST),storage_tb,+seed=$*,$*,$(STORAGE_MODULES)),storage_seed$*)

# The watchdog's set inside the setup window of a commit, a clear and a status read
set-window:
	$(call check_run,$(call SIMULATE,$(HERE)/set_window.f,set_window_tb),set_window)
