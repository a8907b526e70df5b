FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= $(shell command -v openroad)
PDK_ROOT ?= /opt/pdk
FLOW_CORES ?= 6
FLOW_WORK ?= $(PROJECT_DIR)/build/flow
FLOW_NETLIST ?= $(PROJECT_DIR)/build/synth/rfpm.v
FLOW_SDC ?= $(PROJECT_DIR)/constraints/rfpm.sdc
VIEWS_DIR ?= $(PROJECT_DIR)/build/views

FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/rfpm/base
FLOW_REPORTS = $(FLOW_WORK)/reports/sky130hd/rfpm/base
FLOW_LOGS = $(FLOW_WORK)/logs/sky130hd/rfpm/base
FLOW_VIEWS = $(foreach macro,sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8,$(VIEWS_DIR)/$(macro).lib $(VIEWS_DIR)/$(macro).lef)
FLOW_INPUTS = $(FLOW_NETLIST) $(FLOW_SDC) $(wildcard $(PROJECT_DIR)/constraints/*.tcl) $(FLOW_VIEWS) \
  $(wildcard $(FLOW_DIR)/*.tcl) $(wildcard $(FLOW_DIR)/pins/*.txt) $(FLOW_DIR)/config.mk $(FLOW_DIR)/flow.mk

export FLOW_HOME PDK_ROOT FLOW_DIR FLOW_NETLIST FLOW_SDC VIEWS_DIR
export OPENROAD_EXE

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_CORES)

# PLACEMENT
# The netlist and the constraints enter as the synthesis step's results, so
# the flow never runs its own synthesis. Every run starts clean.
.PHONY: place
place: $(FLOW_RESULTS)/3_3_place_gp.odb

# The placement is redone when the content of its inputs changes, not their dates
$(FLOW_WORK)/place_inputs.sha256: FORCE $(FLOW_INPUTS)
	$(call stamp,$(FLOW_INPUTS),FLOW_HOME=$(FLOW_HOME))

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_WORK)/place_inputs.sha256
	rm -rf $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS) $(FLOW_WORK)/objects/sky130hd/rfpm/base
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	echo "source $(FLOW_DIR)/constraints.tcl" > $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc $@

# The placed netlist is the flow's last, for the equivalence check
PLACED_NETLIST = $(FLOW_RESULTS)/3_3_place_gp.v
$(PLACED_NETLIST): $(FLOW_RESULTS)/3_3_place_gp.odb

# CHECKS AND PICTURE
.PHONY: check-floorplan layout-picture
check-floorplan: $(FLOW_RESULTS)/3_3_place_gp.odb
	FLOW_RESULTS=$(FLOW_RESULTS) $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) $(PROJECT_DIR)/scripts/check_floorplan.tcl

PICTURE ?= $(FLOW_RESULTS)/3_3_place_gp.png
layout-picture: $(FLOW_RESULTS)/3_3_place_gp.odb
	FLOW_RESULTS=$(FLOW_RESULTS) PICTURE=$(abspath $(PICTURE)) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads $(FLOW_CORES) $(PROJECT_DIR)/scripts/layout_picture.tcl
