BUILD ?= build
MAC_UNITS ?= 3
# The router's result depends on its thread count. The released layout was
# made with ten, and make rebuilds it only at that count.
NUM_CORES ?= 10
PDK_ROOT ?= /opt/pdk

export PDK_ROOT

# DESIGN FILES
# Paths that the flow also reads are absolute, because the flow's make runs in another folder.
BUILD_DIR := $(abspath $(BUILD))
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
SDC_FILE := constraints/rfpm.sdc
SDC_FILES := $(SDC_FILE) constraints/grade.tcl
SYNTH_NETLIST := $(BUILD_DIR)/synth/rfpm.v

# FLOW
FLOW_NETLIST := $(SYNTH_NETLIST)
FLOW_WORK ?= $(BUILD_DIR)/flow
FLOW_CORES ?= $(NUM_CORES)

# RUN-TIME SRAM VIEWS
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_MACROS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS_DIR := $(BUILD_DIR)/views
MACRO_LIBS := $(SRAM_MACROS:%=$(VIEWS_DIR)/%.lib)
MACRO_LEFS := $(SRAM_MACROS:%=$(VIEWS_DIR)/%.lef)

.PHONY: all views synth equiv place ci clean FORCE
all: synth

# CONTENT STAMPS
# $(call stamp,FILES,WORDS) lists the files' hashes and the words in the target, and replaces the target only
# when that list changes, so that a stage behind it is redone on a change of content and not of date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

include tools/tools.mk
-include flow/flow.mk
-include eco/eco.mk
-include scripts/checks.mk
-include scripts/sweep.mk
-include scripts/handoff.mk

# VIEWS
views: $(MACRO_LIBS) $(MACRO_LEFS)

# The kit holds the address and mask pins to 0.04 ns, which no cell meets at the slow corner. The copy drops
# those three limits, and the design's own limit in the SDC holds the pins instead.
$(VIEWS_DIR)/%.lib: $(SRAM_KIT)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	@test $$(grep -c 'max_transition *: *0\.04 *;' $<) -eq 3 || { echo "$<: expected three 0.04 ns pin limits"; exit 1; }
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# Each input pin gets a gate area, so that antenna repair sees the nets into the macro.
$(VIEWS_DIR)/%.lef: $(SRAM_KIT)/lef/%.lef
	@mkdir -p $(@D)
	@! grep -q ANTENNAGATEAREA $< || { echo "$<: already has gate areas"; exit 1; }
	awk '{ print } /^ *DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@
	@test $$(grep -c ANTENNAGATEAREA $@) -eq $$(grep -c 'DIRECTION INPUT' $<) -a $$(grep -c ANTENNAGATEAREA $@) -gt 0 \
	  || { echo "$@: not every input pin got a gate area"; rm -f $@; exit 1; }

# The cell library's LEF with the contact cuts of signal pins as obstructions (see scripts/pin_cuts.py)
CELL_LEF := $(VIEWS_DIR)/sky130_fd_sc_hd_merged.lef
views: $(CELL_LEF)
$(CELL_LEF): $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef scripts/pin_cuts.py
	@mkdir -p $(@D)
	python3 scripts/pin_cuts.py $< $@

# STAGES
synth: $(SYNTH_NETLIST)

equiv: $(EQUIV_DIR)/passed
$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) $(SYNTH_NETLIST)

# The flow's make include gives place its prerequisites
ifeq ($(wildcard flow/flow.mk),)
place:
	@echo "place: flow/flow.mk is missing"
	@exit 1
endif

# CONTINUOUS INTEGRATION
# The flow through global placement, the equivalence of its netlist, the unit test of the watchdog set inside a
# setup window, and the sign-off groups that need no layout
PLACED_DEF = $(FLOW_RESULTS)/3_3_place_gp.def
ci: place check-floorplan equiv bench-4state scan-sim reset-sim
	$(MAKE) --no-print-directory -C tests/unit/trip set-window BUILD=$(BUILD_DIR)/unit_trip
	signoff run signoff/rfpm.toml --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci_function
	signoff run signoff/rfpm.toml --early $(PLACED_DEF) --out $(BUILD_DIR)/signoff/ci_early

clean::
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/views $(BUILD_DIR)/equiv

FORCE:

# TESTBENCH
# Every run of the top-level testbench in Verilator, as sign-off runs it, and in the four-state simulator.
BENCH_RUNS := workload latency reset_adc reset_ring reset_both watchdog ring holdoff power delay blanking saturation
BENCH_DIR := $(BUILD_DIR)/bench

.PHONY: bench bench-4state
bench:
	tb/run_bench.sh $(BENCH_RUNS)

bench-4state:
	@mkdir -p $(BENCH_DIR)
	@ls $(CURDIR)/rtl/*.v $(CURDIR)/tb/models/*.v > $(BENCH_DIR)/files.f
	@echo $(CURDIR)/tb/rfpm_tb.sv >> $(BENCH_DIR)/files.f
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(call SIMULATE,$(BENCH_DIR)/files.f,rfpm_tb,+test=$$run +period_ns=12.5) > $(BENCH_DIR)/4state-$$run.log 2>&1; \
	  verdict=$$(tail -n 1 $(BENCH_DIR)/4state-$$run.log); \
	  printf '%-12s %s\n' $$run "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; exit $$failed
