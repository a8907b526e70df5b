# CLOCK NET REROUTE
# A stage on the flow's routed layout: each clock net above the leaves that
# leaves a piece below met4 longer than the pin access allowance, or a
# narrow piece that no widening can join to its own net, is routed again
# with the other nets held, until none is left. Clock inputs that the new
# wires leave over an antenna ratio get a diode under their met4, and signal
# nets that the router moved are cured with metal bridges. The netlist is
# the flow's, since diodes are not in it.
LAYOUT_RESULTS = $(FLOW_WORK)/results/sky130hd/rfpm/$(LAYOUT_VARIANT)
REROUTE_VARIANT := reroute
REROUTE_RESULTS = $(FLOW_WORK)/results/sky130hd/rfpm/$(REROUTE_VARIANT)
REROUTE_SCRIPTS := eco/trunk_reroute.tcl scripts/trunk_rule.tcl flow/plan.tcl flow/route_setup.tcl flow/padding.tcl \
  flow/trunk_tracks.tcl flow/clock_layers.tcl flow/clock_net.tcl
REROUTE_INPUTS = $(LAYOUT_RESULTS)/final.def $(LAYOUT_RESULTS)/6_final.v $(REROUTE_SCRIPTS) $(FLOW_VIEWS) \
  $(REROUTE_ROUTE_TCL) $(ECO_ROUTE_TCL) $(CLOCK_LAYERS_TCL)
REROUTE_ROUNDS ?= 8

$(REROUTE_RESULTS)/reroute_inputs.sha256: FORCE $(REROUTE_INPUTS)
	$(call stamp,$(REROUTE_INPUTS),FLOW_HOME=$(FLOW_HOME) THREADS=$(FLOW_CORES) ROUNDS=$(REROUTE_ROUNDS))

$(REROUTE_RESULTS)/final.def: $(REROUTE_RESULTS)/reroute_inputs.sha256
	@rm -f $@
	PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) \
	  CLOCK_LAYERS_TCL=$(CLOCK_LAYERS_TCL) REROUTE_ROUTE_TCL=$(REROUTE_ROUTE_TCL) ECO_ROUTE_TCL=$(ECO_ROUTE_TCL) \
	  REROUTE_IN_DEF=$(LAYOUT_RESULTS)/final.def REROUTE_OUT_DEF=$@.new REROUTE_DIR=$(REROUTE_RESULTS) \
	  REROUTE_ROUNDS=$(REROUTE_ROUNDS) $(OPENROAD_EXE) -exit -no_init -threads $(FLOW_CORES) eco/trunk_reroute.tcl \
	  > $(REROUTE_RESULTS)/reroute.log 2>&1 || { grep "trunk reroute\|rror" $(REROUTE_RESULTS)/reroute.log; exit 1; }
	@grep "^trunk reroute: [^ ]" $(REROUTE_RESULTS)/reroute.log
	mv $@.new $@

$(REROUTE_RESULTS)/6_final.v: $(REROUTE_RESULTS)/reroute_inputs.sha256
	cp $(LAYOUT_RESULTS)/6_final.v $@

# TRUNK ECO
# A metal-only stage on the routed layout after the reroute stage: the
# narrow pieces of the clock nets above the leaves take the rule's width
# where their neighbours allow it, the signal and leaf clock nets in the way
# are routed again, and no end may fall short of hold. The result is a
# variant of its own, which is the layout that sign-off takes whole.
ECO_VARIANT := eco1
ECO_START = $(REROUTE_RESULTS)
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/rfpm/$(ECO_VARIANT)
ECO_SCRIPTS := eco/trunk_eco.tcl eco/trunk_widen.tcl eco/trunk_route.tcl eco/trunk_check.tcl eco/trunk_timing.tcl \
  scripts/trunk_rule.tcl flow/clock_net.tcl constraints/rfpm.sdc $(wildcard constraints/*.tcl)
ECO_INPUTS = $(ECO_START)/final.def $(ECO_START)/6_final.v $(ECO_SCRIPTS) $(FLOW_VIEWS) $(ECO_ROUTE_TCL)
ECO_ENV = PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) ECO_ROUTE_TCL=$(ECO_ROUTE_TCL)

ECO_ROUNDS ?= 3
ECO_PASSES ?= 4
ECO_HOLD_MARGIN ?= 0.010

SIGNOFF_CONFIG = rfpm
SIGNOFF_VARIANT = $(ECO_VARIANT)

.PHONY: eco eco-files
signoff: eco
eco: layout
	$(MAKE) --no-print-directory eco-files

eco-files: $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/6_final.v

$(ECO_RESULTS)/eco_inputs.sha256: FORCE $(ECO_INPUTS)
	$(call stamp,$(ECO_INPUTS),FLOW_HOME=$(FLOW_HOME) THREADS=$(FLOW_CORES) ROUNDS=$(ECO_ROUNDS) PASSES=$(ECO_PASSES) \
	  HOLD_MARGIN=$(ECO_HOLD_MARGIN))

# The rounds of the ECO (eco/trunk_eco.tcl): the choice of the segments in
# passes that end with the router's rule check, the routes of the nets in
# the way, the check of the finished layout and its timing. The netlist is
# the flow's, since the ECO adds, removes and moves no cell.
$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/eco_inputs.sha256
	@rm -f $@ $(ECO_RESULTS)/6_final.odb
	$(ECO_ENV) PDK_ROOT=$(PDK_ROOT) OPENROAD_EXE=$(OPENROAD_EXE) OPENROAD_OPEN=$(OPENROAD_OPEN) ECO_THREADS=$(FLOW_CORES) \
	  ECO_DIR=$(ECO_RESULTS) ECO_START_DEF=$(ECO_START)/final.def ECO_ROUNDS=$(ECO_ROUNDS) ECO_PASSES=$(ECO_PASSES) \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) tclsh eco/trunk_eco.tcl

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.def
	@test -f $@

$(ECO_RESULTS)/6_final.v: $(ECO_RESULTS)/eco_inputs.sha256
	cp $(ECO_START)/6_final.v $@

# The flow merges the GDS from the ECO's DEF as it does for its own.
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v
	@mkdir -p $(FLOW_WORK)/logs/sky130hd/rfpm/$(ECO_VARIANT)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds

$(ECO_RESULTS)/final.def: $(ECO_RESULTS)/6_final.def
	cp $< $@

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/6_final.gds $(FLOW_DIR)/gds_pins.py
	$(KLAYOUT) -zz -rd input=$< -rd output=$@ -r $(FLOW_DIR)/gds_pins.py

# PICTURES
# Spots of the trunk records, drawn by OpenROAD from the flow's layout and
# from the widened one: two of the room record (runs/trunk_room.rst), and
# a met3 bridge of the last eleven nets (runs/trunk_last.rst) with met2 and
# met3 shown. The pictures of the release 1.0 record (runs/trunk_eco.rst)
# were drawn from that layout at commit 66f987f.
.PHONY: trunk-pictures
trunk-pictures:
	FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) QT_QPA_PLATFORM=offscreen FINAL_DEF=$(LAYOUT_RESULTS)/final.def \
	  TRUNK_SPOTS="{doc/images/trunk_room_flow.png 2085 990 2145 1020} {doc/images/trunk_last_flow.png 2508 636 2536 660 lower}" \
	  openroad -exit -no_init -threads 2 scripts/trunk_pictures.tcl
	FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) QT_QPA_PLATFORM=offscreen FINAL_DEF=$(ECO_RESULTS)/final.def \
	  TRUNK_SPOTS="{doc/images/trunk_room_neighbours.png 1372 1840 1402 1865} {doc/images/trunk_room_widened.png 2085 990 2145 1020} \
	  {doc/images/trunk_last_widened.png 2508 636 2536 660 lower}" \
	  openroad -exit -no_init -threads 2 scripts/trunk_pictures.tcl

# ROOM FOR THE CLOCK
# met5 tracks and the clock's demand by band (the plan's "Room for the clock")
.PHONY: trunk-room
trunk-room:
	PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) VIEWS_DIR=$(VIEWS_DIR) FINAL_DEF=$(ROOM_DEF) \
	  REPORT=$(PROJECT_DIR)/build/trunk_room.rpt openroad -exit -no_init -threads 2 scripts/trunk_room.tcl
ROOM_DEF ?= $(LAYOUT_RESULTS)/final.def
