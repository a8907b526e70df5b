set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS_DIR)/sky130_sram_*.lef] {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# ROUTED LAYOUT
# Signal and clock wires with the macros; the supply grid and the fill would
# hide them at this scale.
save_image -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(ROUTED_PICTURE)

# CONGESTION
# The signal wires are taken off and the nets routed again on the global
# grid, with the flow's layers and capacity adjustments. The map shows the
# use of each gcell against its capacity.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The per-net clock layers are the router's own command, which this
# session lacks, and the map is of the signal routing.
unset -nocomplain ::env(CLOCK_LAYERS_TCL)
source $::env(PROJECT_DIR)/flow/route_setup.tcl
global_route -allow_congestion -congestion_iterations 5
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -width 1400 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(CONGESTION_PICTURE)
