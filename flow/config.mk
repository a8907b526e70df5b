export DESIGN_NAME = rfpm
export DESIGN_NICKNAME = rfpm
export PLATFORM = sky130hd

# NETLIST AND CONSTRAINTS
export VERILOG_FILES = $(FLOW_NETLIST)
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)

# LIBRARIES
# Setup is repaired at the slow corner and hold at both, the corners that
# sign-off times. The SRAMs come as run-time views with typical timing, in
# both corners.
export SRAM_MACROS = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lib)
export FAST_LIB_FILES = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lib)
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_checks.tcl

# ROUTING LAYERS
# Signals stay on met1 to met4, since met5 carries the grid and the clock
# trunk.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export IO_PLACER_H = met3
export IO_PLACER_V = met2

# PLACEMENT
# At 0.6 the repair buffers and clock gate copies that the spread logic of
# 0.5 needed take 16,000 um2 less, and the clock ECO still closes its window.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# PLACEMENT REPAIR
# Sign-off's extraction gave one data net 3% more edge than the flow's
# estimate, so repair keeps every edge 10% under its limit.
export SLEW_MARGIN = 10
export PRE_RESIZE_TCL = $(FLOW_DIR)/padding.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/macro_drivers.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl

# CLOCK TREE
# The whole tree is built by script after placement, and the tree builder
# keeps it. Timing is repaired in the hook after the tree, once the
# constraints have been read again for the built tree.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_after.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/clock_layers.tcl
# The clock ECO evens out the routed tree with sign-off's extraction.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/clock_eco.tcl
export SKIP_ANTENNA_REPAIR = 1
export OR_SEED = 1

# FINISH
# The static drop is analysed by sign-off with its own sources.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
