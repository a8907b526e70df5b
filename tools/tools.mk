# TOOL COMMANDS
# The flow runs on the place-and-route tool through OpenROAD's command line.
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
include tools/sim.mk
OPENROAD_EXE ?= $(shell command -v laypnr)
export OPENROAD_EXE SIMULATOR

# The router's per-net layers for the clock nets above the leaves
export CLOCK_LAYERS_TCL := $(CURDIR)/tools/clock_layers.tcl

# The router's options for the clock ECO's routes after the tree is balanced on the routed layout
export CLOCK_ECO_ROUTE_TCL := $(CURDIR)/tools/clock_eco_route.tcl

# The main route leaves antennas to the clock antenna step and the cure after it. The other options are
# the flow's defaults, which DETAILED_ROUTE_ARGS replaces.
export DETAILED_ROUTE_ARGS := -or_seed 1 -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 -skip_antennas
export CLOCK_ANTENNA_ROUTE_TCL := $(CURDIR)/tools/clock_antenna_route.tcl

# The router's options and rule check for the trunk ECO on the routed layout
export ECO_ROUTE_TCL := $(CURDIR)/tools/eco_route.tcl

# The router's options for the reroute stage of the clock nets above the leaves
export REROUTE_ROUTE_TCL := $(CURDIR)/tools/reroute_route.tcl

KIT_SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
KIT_TECH_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# SYNTHESIS
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FILES) $(SIGNOFF_SDC) tools/synth.tcl $(MACRO_LIBS) $(MACRO_LEFS) $(KIT_SLOW_LIB) $(KIT_TECH_LEF)

$(SYNTH_DIR)/inputs.sha256: FORCE $(MACRO_LIBS) $(MACRO_LEFS)
	$(call stamp,$(SYNTH_INPUTS),MAC_UNITS=$(MAC_UNITS) ALLOW=$(SYNTH_ALLOW) $(shell $(GATESYN) --version))

# A guess or a failed constraint stops synthesis. GUESS-203 only says that the clock slew limit is left to layout.
SYNTH_ALLOW ?= GUESS-203

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis at MAC_UNITS=$(MAC_UNITS), log in $(SYNTH_DIR)/synth.log"
	@rm -f $@
	@SYNTH_DIR=$(SYNTH_DIR) MAC_UNITS=$(MAC_UNITS) NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" \
	  SDC_FILE=$(SDC_FILE) MACRO_LIBS="$(MACRO_LIBS)" MACRO_LEFS="$(MACRO_LEFS)" PDK_ROOT=$(PDK_ROOT) \
	  $(GATESYN) --no-guess --allow $(SYNTH_ALLOW) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(SYNTH_DIR)/synth.log; echo "synthesis failed"; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/cells_by_unit.txt

# EQUIVALENCE
# The last netlist of the flow is the placed one once the flow gives PLACED_NETLIST, else the synthesized one.
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in the real
# folder behind $(BUILD) with its inputs in in/. The scan outputs come off the reference and a copy of the netlist.
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_NETLIST = $(or $(PLACED_NETLIST),$(SYNTH_NETLIST))

$(EQUIV_DIR)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(MACRO_LIBS) $(KIT_SLOW_LIB) tools/eqcheck.yaml,\
	  MAC_UNITS=$(MAC_UNITS) NETLIST=$(EQUIV_NETLIST) $(shell $(GATESYN) --version) $(shell $(EQCHECK) --version))

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.sha256
	@rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/passed
	@mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top rfpm -G MAC_UNITS=$(MAC_UNITS) --lib $(KIT_SLOW_LIB) $(MACRO_LIBS:%=--lib %) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || { cat $(EQUIV_DIR)/ref.log; exit 1; }
	awk -f tools/drop_scan_out.awk $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	cp $(KIT_SLOW_LIB) $(MACRO_LIBS) $(EQUIV_DIR)/in/
	sed -e "s|@LIBERTY@|$(foreach lib,$(notdir $(KIT_SLOW_LIB) $(MACRO_LIBS)),'in/$(lib)',)|; s|,\]|]|" \
	  -e "s|@THREADS@|$(NUM_CORES)|" tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(cd $(EQUIV_DIR) && pwd -P) && $(EQCHECK) --config job.yaml
	@touch $@

