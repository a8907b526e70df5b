# HAND-OFF VIEWS
# Views of the routed block for chip integration, each written in a session of its own, one corner to a
# session. The router writes most of them from the final database, and OpenROAD extracts the parasitics from
# the final DEF. make layout builds the layout, and make signoff the drop analysis that the IR report reads.
HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LAYOUT = $(SIGNOFF_RESULTS)
HANDOFF_DATABASE = $(HANDOFF_LAYOUT)/6_final.odb
HANDOFF_THREADS ?= 4
HANDOFF_SESSION = $(OPENROAD_EXE) -exit -no_init -threads $(HANDOFF_THREADS)
HANDOFF_SCRIPTS := scripts/handoff

# Each timing corner with the extraction corner that sign-off pairs with it
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RC_ss_100C_1v60 := max
RC_tt_025C_1v80 := nom
RC_ff_n40C_1v95 := min
HANDOFF_MODES := func shift
HANDOFF_EDGES := north east west
CELL_LIBERTY_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane

HANDOFF_LIBERTY := $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/rfpm_%.lib)
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rfpm_$(RC_$(corner)).spef)
HANDOFF_SDC := $(HANDOFF_MODES:%=$(HANDOFF_DIR)/rfpm_%.sdc) $(HANDOFF_DIR)/rfpm.sdc $(HANDOFF_DIR)/grade.tcl
HANDOFF_PINS := $(HANDOFF_EDGES:%=$(HANDOFF_DIR)/pins_%.txt)
HANDOFF_NETLISTS := $(HANDOFF_DIR)/rfpm.v $(HANDOFF_DIR)/rfpm_power.v
HANDOFF_REPORTS := $(HANDOFF_DIR)/ir.rpt $(HANDOFF_DIR)/trunk.rpt

# The small text views that chip integration reads stand committed in handoff/
HANDOFF_COMMITTED := $(HANDOFF_DIR)/rfpm.lef $(HANDOFF_LIBERTY) $(HANDOFF_SDC) $(HANDOFF_PINS)
HANDOFF_VIEWS := $(HANDOFF_DIR)/rfpm.gds $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/scan_chains.txt $(HANDOFF_COMMITTED) \
  $(HANDOFF_SPEF) $(HANDOFF_REPORTS)

# The Liberty check compares these ports' late and early arcs with the block's own report of the same corner.
# The corner check compares the views' clock-to-output figures at one load within every table.
HANDOFF_TIMING_PORTS := trip_global trip_channel[0] adc_data[0] cmd_valid ring_ack ring_req
HANDOFF_TOLERANCE_PS := 10
HANDOFF_TOLERANCE_PCT := 0.5
HANDOFF_CORNER_LOAD_PF := 0.05

.PHONY: handoff handoff-views handoff-update handoff-committed

# Sign-off compares the committed small views with these ([[rebuilt]]), so they are built ahead of it
handoff-committed: $(HANDOFF_COMMITTED)
signoff-command: handoff-committed

handoff: handoff-views
	@failed=""; \
	tclsh $(HANDOFF_SCRIPTS)/check_ports.tcl $(HANDOFF_NETLISTS) $(HANDOFF_DIR)/rfpm.lef $(HANDOFF_LIBERTY) \
	  || failed="$$failed ports"; \
	tclsh $(HANDOFF_SCRIPTS)/check_pins.tcl $(HANDOFF_DIR)/rfpm.lef flow/pins $(HANDOFF_DIR) || failed="$$failed pins"; \
	for corner in $(HANDOFF_CORNERS); do \
	  tclsh $(HANDOFF_SCRIPTS)/check_timing.tcl $(HANDOFF_DIR)/rfpm_$$corner.lib $(HANDOFF_WORK)/timing_$$corner.rpt \
	    $(HANDOFF_TOLERANCE_PS) $(HANDOFF_TOLERANCE_PCT) $(HANDOFF_TIMING_PORTS:%='%') || failed="$$failed timing_$$corner"; \
	done; \
	tclsh $(HANDOFF_SCRIPTS)/check_corners.tcl $(HANDOFF_TOLERANCE_PS) $(HANDOFF_CORNER_LOAD_PF) $(HANDOFF_LIBERTY) \
	  || failed="$$failed corners"; \
	if [ -n "$$failed" ]; then echo "make handoff: failed:$$failed"; exit 1; fi; \
	echo "make handoff: views in $(HANDOFF_DIR) built and checked"

handoff-views: $(HANDOFF_VIEWS)

# Copies the small views into handoff/ for a commit, once make handoff has passed on them
handoff-update: $(HANDOFF_COMMITTED)
	@mkdir -p handoff
	cp $^ handoff/

# LAYOUT AND NETLISTS
$(HANDOFF_DIR)/rfpm.gds: $(HANDOFF_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_NETLISTS) &: $(HANDOFF_DATABASE) $(HANDOFF_SCRIPTS)/netlist.tcl
	@mkdir -p $(HANDOFF_WORK)
	DATABASE=$< NETLIST=$(HANDOFF_DIR)/rfpm.v POWER_NETLIST=$(HANDOFF_DIR)/rfpm_power.v \
	  $(HANDOFF_SESSION) $(HANDOFF_SCRIPTS)/netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/netlist.log; exit 1; }

$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_DATABASE) $(HANDOFF_SCRIPTS)/scan_chains.tcl
	@mkdir -p $(HANDOFF_WORK)
	DATABASE=$< SCAN_TABLE=$@ $(HANDOFF_SESSION) $(HANDOFF_SCRIPTS)/scan_chains.tcl > $(HANDOFF_WORK)/scan_chains.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(HANDOFF_WORK)/scan_chains.log; exit 1; }

# ABSTRACT AND PIN ORDER
$(HANDOFF_DIR)/rfpm.lef: $(HANDOFF_DATABASE) $(HANDOFF_SCRIPTS)/abstract.tcl
	@mkdir -p $(HANDOFF_WORK)
	DATABASE=$< LEF=$@ $(HANDOFF_SESSION) $(HANDOFF_SCRIPTS)/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(HANDOFF_WORK)/abstract.log; exit 1; }

$(HANDOFF_PINS) &: $(HANDOFF_DATABASE) $(HANDOFF_SCRIPTS)/pin_order.tcl
	@mkdir -p $(HANDOFF_WORK)
	@rm -f $(HANDOFF_DIR)/pins_*.txt
	DATABASE=$< PIN_DIR=$(HANDOFF_DIR) $(HANDOFF_SESSION) $(HANDOFF_SCRIPTS)/pin_order.tcl > $(HANDOFF_WORK)/pin_order.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/pin_order.log; exit 1; }

# TIMING VIEWS
# The views are written from a copy of the SDC without its set_driving_cell lines, so that the clock port's
# driver is not counted into every arc. The grade script is copied beside it, where the SDC sources it.
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/model/rfpm.sdc

$(HANDOFF_MODEL_SDC): $(SDC_FILE) constraints/grade.tcl
	@mkdir -p $(@D)
	cp constraints/grade.tcl $(@D)/grade.tcl
	grep -v '^[[:space:]]*set_driving_cell[[:space:]]' $(SDC_FILE) > $@
	@! grep -n 'set_driving_cell' $@ || { echo "$@: a set_driving_cell is left"; rm -f $@; exit 1; }

# PARASITICS
# Each extraction corner's SPEF is taken from the final DEF by OpenROAD with the layout's own LEFs. The
# router's extraction of the same wires puts the clock arrivals at ss about 0.24 ns later than sign-off's, so
# the views take their parasitics from the extraction that sign-off runs.
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
HANDOFF_CELL_LEF = $(VIEWS_DIR)/sky130_fd_sc_hd_merged.lef

define handoff_parasitics
$(HANDOFF_DIR)/rfpm_$(RC_$(1)).spef: $(HANDOFF_LAYOUT)/final.def $(HANDOFF_TECH_LEF) $(HANDOFF_CELL_LEF) $(MACRO_LEFS) \
  $(RC_RULES_DIR)/rules.openrcx.sky130A.$(RC_$(1)).calibre $(HANDOFF_SCRIPTS)/extract.tcl
	@mkdir -p $(HANDOFF_WORK)
	TECH_LEF=$(HANDOFF_TECH_LEF) CELL_LEF=$(HANDOFF_CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" FINAL_DEF=$$< \
	  CORNER=$(1) RC_RULES=$(RC_RULES_DIR)/rules.openrcx.sky130A.$(RC_$(1)).calibre SPEF=$$@ \
	  $(OPENROAD_OPEN) -exit -no_init -threads $(HANDOFF_THREADS) $(HANDOFF_SCRIPTS)/extract.tcl \
	  > $(HANDOFF_WORK)/extract_$(RC_$(1)).log 2>&1 || { rm -f $$@; tail -n 20 $(HANDOFF_WORK)/extract_$(RC_$(1)).log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,$(corner))))

# One session a corner reads that SPEF, reports the named ports and writes the timing view.
define handoff_corner
$(HANDOFF_DIR)/rfpm_$(1).lib $(HANDOFF_WORK)/timing_$(1).rpt &: $(HANDOFF_DATABASE) $(HANDOFF_DIR)/rfpm_$(RC_$(1)).spef \
  $(HANDOFF_MODEL_SDC) $(MACRO_LIBS) $(HANDOFF_SCRIPTS)/corner.tcl
	@mkdir -p $(HANDOFF_WORK)
	DATABASE=$(HANDOFF_DATABASE) CORNER=$(1) RC=$(RC_$(1)) CELL_LIBERTY=$(CELL_LIBERTY_DIR)/sky130_fd_sc_hd__$(1).lib \
	  MACRO_LIBERTY="$(MACRO_LIBS)" SPEF=$(HANDOFF_DIR)/rfpm_$(RC_$(1)).spef \
	  MODEL_SDC=$(HANDOFF_MODEL_SDC) LIBERTY=$(HANDOFF_DIR)/rfpm_$(1).lib \
	  TIMING_REPORT=$(HANDOFF_WORK)/timing_$(1).rpt TIMING_PORTS="$(HANDOFF_TIMING_PORTS)" \
	  $(HANDOFF_SESSION) $(HANDOFF_SCRIPTS)/corner.tcl > $(HANDOFF_WORK)/corner_$(1).log 2>&1 \
	  || { rm -f $(HANDOFF_DIR)/rfpm_$(1).lib; tail -n 20 $(HANDOFF_WORK)/corner_$(1).log; exit 1; }
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# CONSTRAINTS
# Copies of the SDC and the grade script, and for each mode a file that selects it and reads the SDC beside it.
$(HANDOFF_DIR)/rfpm.sdc: $(SDC_FILE)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/grade.tcl: constraints/grade.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_MODES:%=$(HANDOFF_DIR)/rfpm_%.sdc): $(HANDOFF_DIR)/rfpm_%.sdc: $(HANDOFF_DIR)/rfpm.sdc $(HANDOFF_DIR)/grade.tcl
	printf 'set ::SIGNOFF_MODE %s\nsource [file join [file dirname [info script]] rfpm.sdc]\n' $* > $@

# REPORTS
# The static drop and clock trunk reports of the own checks, written by the same scripts from this layout and
# from sign-off's drop analysis of it. Their verdict may be a miss, which the hand-off carries on, but a report
# without its rows fails.
HANDOFF_DROP_FILES = $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv

$(SIGNOFF_OUT)/ir/%.csv:
	@echo "$@ is missing: make signoff writes it"
	@exit 1

$(HANDOFF_DIR)/ir.rpt: $(HANDOFF_DROP_FILES) $(HANDOFF_LAYOUT)/final.def scripts/ir_report.tcl
	@for file in $(HANDOFF_DROP_FILES); do \
	  test $$file -nt $(HANDOFF_LAYOUT)/final.def || { echo "$$file: older than the final layout, run make signoff"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_WORK)
	SIGNOFF_OUT=$(SIGNOFF_OUT) REPORT=$@ tclsh scripts/ir_report.tcl > $(HANDOFF_WORK)/ir.log 2>&1 || true
	@grep -q '^VDD ' $@ && grep -q '^VSS ' $@ || { cat $(HANDOFF_WORK)/ir.log; rm -f $@; exit 1; }

$(HANDOFF_DIR)/trunk.rpt: $(HANDOFF_LAYOUT)/final.def scripts/trunk_report.tcl flow/clock_net.tcl $(MACRO_LEFS)
	@mkdir -p $(HANDOFF_WORK)
	PROJECT_DIR=$(CURDIR) FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) FINAL_DEF=$< REPORT=$@ \
	  $(OPENROAD_OPEN) -no_init -exit scripts/trunk_report.tcl > $(HANDOFF_WORK)/trunk.log 2>&1 || true
	@grep -q 'nets above the leaves' $@ || { tail -n 20 $(HANDOFF_WORK)/trunk.log; rm -f $@; exit 1; }
