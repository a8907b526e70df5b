set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS_DIR)/sky130_sram_*.lef] {
  read_lef $lef
}
read_def $::env(FINAL_DEF)

# TRUNK SPOTS
# Each spot (TRUNK_SPOTS: picture and box in microns) is drawn with the
# clock nets and the grid straps on met4, met5 and the vias between them and
# below. Signal nets and cells are left out.
foreach spot $::env(TRUNK_SPOTS) {
  lassign $spot picture x0 y0 x1 y1
  save_image -area [list $x0 $y0 $x1 $y1] -width 900 \
    -display_option {Layers/li1 false} \
    -display_option {Layers/mcon false} \
    -display_option {Layers/met1 false} \
    -display_option {Layers/via false} \
    -display_option {Layers/met2 false} \
    -display_option {Layers/via2 false} \
    -display_option {Layers/met3 false} \
    -display_option {Instances/StdCells/* false} \
    -display_option {Instances/Physical/* false} \
    -display_option {Misc/Instances/Pins false} \
    -display_option {Nets/Signal false} \
    -display_option {{Misc/Scale bar} true} \
    $picture
}
