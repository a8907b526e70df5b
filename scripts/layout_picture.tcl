set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS_DIR)/sky130_sram_*.lef] {
  read_lef $lef
}
read_def $::env(FLOW_RESULTS)/3_3_place_gp.def

# PICTURE
# Cells, macros, pins and blockages. The supply nets and the taps would hide
# the placement at this scale.
set width 1400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Misc/Instances/Pins false} \
  $::env(PICTURE)
puts "picture: $::env(PICTURE)"
