source $::env(FLOW_DIR)/plan.tcl

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TRUNK TRACKS
# Blockages keep the straps out of the clock trunk's lanes and corridors
# while the grid is built, and are removed after it.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trunk [plan_trunk]
foreach {layer boxes} [list met4 [dict get $trunk lanes] met5 [dict get $trunk corridors]] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbObstruction_create $block $tech_layer \
      [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
      [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
  }
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 55.2 -offset 13.8
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 54.4 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRID
# The macros block met1 to met4, and their supply rings are on met4 and met3:
# the met5 straps cross the rings' met4 sides.
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -voltage_domains CORE \
  -halo 2.0 -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
