# SIMULATION CHECKS
# Both run the simulator through tools/sim.mk and fail on a non-zero exit, a time-out or a log without its
# PASS line.
CHECK_THREADS ?= 4
CHECK_TIME_LIMIT ?= 600
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := $(SRAM_MACROS:%=$(CURDIR)/tb/models/%.v)

# The kit's functional cell models, with 1 ns from clock to output in every flop, so that flops behind a
# clock gate or a clock buffer still take the value from before the edge.
NETLIST_MODELS := +define+FUNCTIONAL '+define+UNIT_DELAY=\#1' $(CELL_MODELS)/primitives.v \
  $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODELS)

# $(call run_check,DIR,FILE_LIST,TOP,PLUSARGS,PARAMETERS,LOG,PASS_LINE)
define run_check
	cd $(1) && timeout $(CHECK_TIME_LIMIT) $(call SIMULATE,$(2),$(3),$(4),$(5)) > $(6) 2>&1; status=$$?; \
	  grep -v 'warning' $(6) | tail -n 20; \
	  test $$status -eq 0 && grep -qx '$(7)' $(6) || { echo "$(1)/$(6): failed (exit $$status)"; exit 1; }
endef

.PHONY: scan-sim reset-sim
scan-sim reset-sim: SIMULATE_THREADS = $(CHECK_THREADS)

# SCAN SHIFT
# The flow's last netlist, the placed one until the flow goes further
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_REPORT ?= $(FLOW_REPORTS)/3_scan_chains.rpt
SCAN_SEED ?= 1
SCAN_SIM_DIR := $(BUILD_DIR)/scan_sim

scan-sim: $(SCAN_NETLIST)
	@test -n "$(SCAN_NETLIST)" || { echo "scan-sim: no netlist, the flow gives none and SCAN_NETLIST is empty"; exit 1; }
	@rm -rf $(SCAN_SIM_DIR)
	@mkdir -p $(SCAN_SIM_DIR)
	@echo "scan-sim: $(SCAN_NETLIST)"
	tclsh scripts/scan_sim/trace_chains.tcl $(abspath $(SCAN_NETLIST)) $(abspath $(SCAN_REPORT)) $(SCAN_SIM_DIR)
	@printf '%s\n' $(NETLIST_MODELS) $(abspath $(SCAN_NETLIST)) $(CURDIR)/scripts/scan_sim/scan_tb.sv \
	  > $(SCAN_SIM_DIR)/files.f
	$(call run_check,$(SCAN_SIM_DIR),files.f,scan_tb,$$(cat chains.args) +seed=$(SCAN_SEED),,shift.log,SCAN SHIFT PASS)

# RESET
# Four states from an unknown start, on the RTL and on a netlist: the synthesized one unless RESET_NETLIST
# names another, as make signoff does with the routed one
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_SIM_DIR := $(BUILD_DIR)/reset_sim

reset-sim: $(RTL_FILES) $(RESET_NETLIST)
	@rm -rf $(RESET_SIM_DIR)
	@mkdir -p $(RESET_SIM_DIR)
	@printf '%s\n' $(abspath $(RTL_FILES)) $(CURDIR)/tb/models/*.v $(CURDIR)/scripts/reset_sim/reset_tb.sv \
	  > $(RESET_SIM_DIR)/rtl.f
	@printf '%s\n' $(NETLIST_MODELS) $(abspath $(RESET_NETLIST)) $(CURDIR)/scripts/reset_sim/reset_tb.sv \
	  > $(RESET_SIM_DIR)/netlist.f
	@echo "reset-sim: RTL at MAC_UNITS=$(MAC_UNITS)"
	$(call run_check,$(RESET_SIM_DIR),rtl.f,reset_tb,,MAC_UNITS=$(MAC_UNITS),rtl.log,RESET SIM PASS)
	@echo "reset-sim: $(RESET_NETLIST)"
	$(call run_check,$(RESET_SIM_DIR),netlist.f,reset_tb,,,netlist.log,RESET SIM PASS)
