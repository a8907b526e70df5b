HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
BUILD ?= $(ROOT)/build/rtl_ring/unit
SEEDS ?= 1 2 3 4
MAC_SIZES ?= 3 4

# SIMULATOR
# tools/sim.mk gives $(call SIMULATE,FILE_LIST,TOP,PLUSARGS,PARAMETERS) and
# $(call SIMULATE_RANDOM_START,FILE_LIST,TOP,PLUSARGS,SEED,MODULES).
include $(ROOT)/tools/sim.mk

ifeq ($(strip $(SIMULATE)),)
$(error tools/sim.mk gives no SIMULATE command for the testbenches)
endif

# Modules that start from random register values in the random start runs
RANDOM_START_MODULES := ring_stop register_file watchdog sync_bit reset_sync frame_timer memory_init

.PHONY: all ring delay top
all: ring delay top

ring: $(SEEDS:%=ring-seed-%) ring-random-start-1 ring-random-start-2
delay: $(SEEDS:%=delay-seed-%)
top: $(MAC_SIZES:%=top-mac-%)

# $(call check_run,COMMAND,LOG) runs a testbench in the build folder and passes only on exit 0 with a PASS line
define check_run
	@mkdir -p $(BUILD)
	@cd $(BUILD) && $(1) > $(2).log 2>&1; status=$$?; tail -n 1 $(2).log; \
	  test $$status -eq 0 && grep -q '^PASS' $(2).log || { echo "$(2): failed, see $(BUILD)/$(2).log"; exit 1; }
endef

ring-seed-%:
	$(call check_run,$(call SIMULATE,$(HERE)/ring.f,ring_tb,+test=all +seed=$*),ring_seed$*)

ring-random-start-%:
	$(call check_run,$(call SIMULATE_RANDOM_START,$(HERE)/ring.f,ring_tb,+test=random_start +seed=$*,$*,$(RANDOM_START_MODULES)),ring_random_start$*)

delay-seed-%:
	$(call check_run,$(call SIMULATE,$(HERE)/delay.f,delay_tb,+seed=$*),delay_seed$*)

# The top runs on every RTL file, so its list is made from the folder
$(BUILD)/top.f: FORCE
	@mkdir -p $(@D)
	@{ ls $(ROOT)/rtl/*.v $(ROOT)/tb/models/*.v && echo $(HERE)/top_tb.sv; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

top-mac-%: $(BUILD)/top.f
	$(call check_run,$(call SIMULATE,$(BUILD)/top.f,top_tb,,MAC_UNITS=$*),top_mac$*)

FORCE:
