FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

FLOW_HOME ?= /opt/orfs/flow
KLAYOUT ?= klayout
OPENROAD_EXE ?= $(shell command -v openroad)
PDK_ROOT ?= /opt/pdk
FLOW_CORES ?= 6
FLOW_WORK ?= $(PROJECT_DIR)/build/flow
FLOW_NETLIST ?= $(PROJECT_DIR)/build/synth/rfpm.v
FLOW_SDC ?= $(PROJECT_DIR)/constraints/rfpm.sdc
VIEWS_DIR ?= $(PROJECT_DIR)/build/views

FLOW_VARIANT ?= base
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/rfpm/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/rfpm/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/rfpm/$(FLOW_VARIANT)
FLOW_VIEWS = $(foreach macro,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,$(VIEWS_DIR)/$(macro).lib $(VIEWS_DIR)/$(macro).lef) \
  $(VIEWS_DIR)/sky130_fd_sc_hd_merged.lef
FLOW_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(wildcard $(PROJECT_DIR)/constraints/*.tcl) $(FLOW_VIEWS) \
  $(wildcard $(FLOW_DIR)/*.tcl) $(wildcard $(FLOW_DIR)/*.py) $(wildcard $(FLOW_DIR)/pins/*.txt) \
  $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk $(CLOCK_LAYERS_TCL) $(CLOCK_ECO_ROUTE_TCL) $(CLOCK_ANTENNA_ROUTE_TCL)

export FLOW_HOME PDK_ROOT FLOW_DIR FLOW_NETLIST FLOW_SDC VIEWS_DIR
export OPENROAD_EXE

# The cell LEF is the run-time copy whose pins keep no port with a contact
# cut beside other ports (scripts/pin_cuts.py), so that the router puts no
# contact half over a cell's own (the kit's ct.1_b rule). The platform sets
# SC_LEF itself, so the copy is named on the command line.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_CORES) \
  SC_LEF=$(VIEWS_DIR)/sky130_fd_sc_hd_merged.lef

# PLACEMENT
# The netlist and the constraints enter as the synthesis step's results, so
# the flow never runs its own synthesis. Every run starts clean.
.PHONY: place
place: $(FLOW_RESULTS)/3_3_place_gp.odb

# The placement is redone when the content of its inputs changes, not their dates
$(FLOW_RESULTS)/place_inputs.sha256: FORCE $(FLOW_INPUTS)
	$(call stamp,$(FLOW_INPUTS),FLOW_HOME=$(FLOW_HOME) DETAILED_ROUTE_ARGS=$(DETAILED_ROUTE_ARGS))

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/place_inputs.sha256
	rm -rf $(FLOW_REPORTS) $(FLOW_LOGS) $(FLOW_WORK)/objects/sky130hd/rfpm/$(FLOW_VARIANT)
	find $(FLOW_RESULTS) -mindepth 1 ! -name place_inputs.sha256 -delete
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(FLOW_DIR)/constraints.tcl" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc $@

# The placed netlist is the flow's last, for the equivalence check
PLACED_NETLIST = $(FLOW_RESULTS)/3_3_place_gp.v
$(PLACED_NETLIST): $(FLOW_RESULTS)/3_3_place_gp.odb

# CLOCK TREE, ROUTING AND GDS
# The later stages follow placement in the flow's own make, which redoes them
# whenever placement was redone. The routed layout has a folder of its own,
# so that a placement run for continuous integration never removes it.
LAYOUT_VARIANT = final
FINAL_DEF = $(FLOW_RESULTS)/final.def
FINAL_GDS = $(FLOW_RESULTS)/final.gds

.PHONY: layout layout-files
layout:
	$(MAKE) --no-print-directory layout-files FLOW_VARIANT=$(LAYOUT_VARIANT)

layout-files: $(FINAL_DEF) $(FINAL_GDS)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc $@

# A recipe of its own has make look at the file again once the GDS is made
$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_final.gds
	@test -f $@

$(FINAL_DEF): $(FLOW_RESULTS)/6_final.def
	cp $< $@

# The flow's GDS has the pins on datatype 16 only, where KLayout's rules and a
# parent's wires do not see them.
$(FINAL_GDS): $(FLOW_RESULTS)/6_final.gds $(FLOW_DIR)/gds_pins.py
	$(KLAYOUT) -zz -rd input=$< -rd output=$@ -r $(FLOW_DIR)/gds_pins.py

# CHECKS AND PICTURE
.PHONY: check-floorplan layout-picture
check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	FLOW_RESULTS=$(FLOW_RESULTS) $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) $(PROJECT_DIR)/scripts/check_floorplan.tcl

PICTURE ?= $(FLOW_RESULTS)/3_3_place_gp.png
layout-picture: $(FLOW_RESULTS)/3_3_place_gp.odb
	FLOW_RESULTS=$(FLOW_RESULTS) PICTURE=$(abspath $(PICTURE)) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(FLOW_CORES) $(PROJECT_DIR)/scripts/layout_picture.tcl

# SIGN-OFF
# The sign-off command on the routed design, then the project's own checks of
# the targets that it does not measure. Every check runs, and the target
# fails at the end if any of them failed.
# The signed-off layout is the flow's own unless an ECO names its variant and
# its sign-off configuration (eco/eco.mk).
SIGNOFF_CONFIG ?= rfpm
SIGNOFF_VARIANT ?= $(LAYOUT_VARIANT)
SIGNOFF_RESULTS = $(FLOW_WORK)/results/sky130hd/rfpm/$(SIGNOFF_VARIANT)
SIGNOFF_OUT = $(PROJECT_DIR)/build/signoff/$(SIGNOFF_CONFIG)
OWN_REPORTS = $(PROJECT_DIR)/build/signoff/own
FINAL_NETLIST = $(SIGNOFF_RESULTS)/6_final.v
STA ?= sta
OPENROAD_OPEN ?= openroad
OWN_ENV = PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) VIEWS_DIR=$(VIEWS_DIR) \
  SIGNOFF_OUT=$(SIGNOFF_OUT) FINAL_NETLIST=$(FINAL_NETLIST) FINAL_DEF=$(SIGNOFF_RESULTS)/final.def \
  PLACED_DEF=$(FLOW_RESULTS)/3_3_place_gp.def SYNTH_NETLIST=$(FLOW_NETLIST)

.PHONY: signoff signoff-steps signoff-command own-checks
signoff: layout
	$(MAKE) --no-print-directory signoff-steps FLOW_VARIANT=$(LAYOUT_VARIANT)

signoff-steps:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-command || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: passed"

# The whole run records its figures in runs/signoff.csv, which the record check compares with.
SIGNOFF_ARGS ?= --record -j $(FLOW_CORES)
signoff-command:
	cd $(PROJECT_DIR) && signoff run signoff/$(SIGNOFF_CONFIG).toml -D layout=$(SIGNOFF_VARIANT) $(SIGNOFF_ARGS)

# Each own check writes its report to $(OWN_REPORTS). The scan shift and
# four-state reset simulations are make targets of the testbench, called
# here on the routed netlist once they exist.
own-checks:
	@mkdir -p $(OWN_REPORTS); failed=""; \
	for mode in func shift; do for corner in slow typical fast; do \
	  $(OWN_ENV) MODE=$$mode CORNERS=$$corner REPORT=$(OWN_REPORTS)/clock_slew_$${mode}_$$corner.rpt \
	    $(STA) -no_init -exit $(PROJECT_DIR)/scripts/clock_slew.tcl || failed="$$failed clock_slew_$${mode}_$$corner"; \
	done; done; \
	$(OWN_ENV) MODE=func CORNERS=slow REPORT=$(OWN_REPORTS)/clock_tree.rpt \
	  $(STA) -no_init -exit $(PROJECT_DIR)/scripts/clock_tree.tcl || failed="$$failed clock_tree"; \
	$(OWN_ENV) REPORT=$(OWN_REPORTS)/utilization.rpt \
	  $(OPENROAD_OPEN) -no_init -exit $(PROJECT_DIR)/scripts/utilization.tcl || failed="$$failed utilization"; \
	$(OWN_ENV) REPORT=$(OWN_REPORTS)/trunk.rpt \
	  $(OPENROAD_OPEN) -no_init -exit $(PROJECT_DIR)/scripts/trunk_report.tcl || failed="$$failed trunk_report"; \
	$(OWN_ENV) REPORT=$(OWN_REPORTS)/ir.rpt tclsh $(PROJECT_DIR)/scripts/ir_report.tcl || failed="$$failed ir_report"; \
	for target in scan-sim reset-sim; do \
	  if $(MAKE) --no-print-directory -C $(PROJECT_DIR) -n $$target > /dev/null 2>&1; then \
	    $(MAKE) --no-print-directory -C $(PROJECT_DIR) $$target SCAN_NETLIST=$(FINAL_NETLIST) RESET_NETLIST=$(FINAL_NETLIST) \
	      || failed="$$failed $$target"; \
	  else \
	    echo "FAIL  $$target: no such make target yet, so the simulation did not run"; failed="$$failed $$target"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

# PICTURES
# The routed layout and the congestion map for the documents, drawn by
# OpenROAD from the routed DEF of the signed-off layout.
.PHONY: route-pictures
route-pictures:
	FINAL_DEF=$(SIGNOFF_RESULTS)/final.def PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(FLOW_DIR) \
	  FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) QT_QPA_PLATFORM=offscreen \
	  ROUTED_PICTURE=$(PROJECT_DIR)/doc/images/rfpm_routed.png \
	  CONGESTION_PICTURE=$(PROJECT_DIR)/doc/images/rfpm_congestion.png \
	  openroad -exit -no_init -threads $(FLOW_CORES) $(PROJECT_DIR)/scripts/route_pictures.tcl
