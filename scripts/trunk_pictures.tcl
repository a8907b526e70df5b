set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS_DIR)/sky130_sram_*.lef] {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# TRUNK SPOTS
# Each spot (TRUNK_SPOTS: picture and box in microns, and "lower" to show
# met2 and met3 too) is drawn with the clock nets and the grid straps on
# met4, met5 and the vias between them and below. Signal nets and cells are
# left out.
foreach spot $::env(TRUNK_SPOTS) {
  lassign $spot picture x0 y0 x1 y1 lower
  set hidden {li1 mcon met1 via met2 via2 met3}
  if {$lower eq "lower"} {
    set hidden {li1 mcon met1 via}
  }
  set options {}
  foreach layer $hidden {
    lappend options -display_option [list Layers/$layer false]
  }
  save_image -area [list $x0 $y0 $x1 $y1] -width 900 {*}$options \
    -display_option {Instances/StdCells/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Nets/Signal false} \
    -display_option {{Misc/Scale bar} true} \
    $picture
}
