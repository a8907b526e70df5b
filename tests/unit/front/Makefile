HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
BUILD ?= $(ROOT)/build/rtl_front
PDK_ROOT ?= /opt/pdk

FRONT_RTL := $(addprefix $(ROOT)/rtl/,filter_chain.v adc_capture.v cic_integrator.v cic_comb.v fir_history.v \
  fir_mac.v fir_sum.v fir_coeff.v clock_gate.v)
GATE_MODEL := $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_4.v
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TEST := python3 $(HERE)/front_test.py --build $(BUILD)

.PHONY: all lint sim
all: lint sim

# LINT AND READ
lint:
	for units in 3 4 5 6; do \
	  verilator --lint-only -Wall -GMAC_UNITS=$$units --top-module filter_chain $(FRONT_RTL) $(GATE_MODEL) || exit 1; \
	  yosys -q -p "read_liberty -lib $(KIT_LIB); read_slang $(FRONT_RTL) -G MAC_UNITS=$$units; \
	    hierarchy -top filter_chain; proc; check -assert" || exit 1; \
	done
	verilator --lint-only -Wall $(ROOT)/rtl/frame_timer.v
	verilator --lint-only -Wall $(ROOT)/rtl/memory_init.v

# RUNS AGAINST THE GOLDEN MODEL
# Each size runs once from reset and once with a second reset in mid-traffic, one of them in two states
# from random register values.
sim: mac-3 mac-4 mac-5 mac-6 reset-mac-3 reset-mac-4 reset-mac-5 reset-mac-6

mac-%:
	$(TEST) --mac-units $* --seed 1

reset-mac-3:
	$(TEST) --mac-units 3 --seed 2 --edges 5000 --reset-edge 2600

reset-mac-4:
	$(TEST) --mac-units 4 --seed 3 --edges 5000 --reset-edge 3100 --simulator verilator

reset-mac-5:
	$(TEST) --mac-units 5 --seed 4 --edges 5000 --reset-edge 2850

reset-mac-6:
	$(TEST) --mac-units 6 --seed 5 --edges 5000 --reset-edge 3350 --simulator verilator
