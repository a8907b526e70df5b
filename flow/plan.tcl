# FLOORPLAN CONSTANTS
set ::plan(utilization)      0.46
set ::plan(aspect)           1.5       ;# die width over height
set ::plan(margin_x)         9.66      ;# die edge to core, 21 sites
set ::plan(margin_y)         10.88     ;# die edge to core, 4 rows
set ::plan(core_width)       3162.50   ;# frozen at the RTL freeze, 6,875 sites
set ::plan(core_height)      2099.84   ;# frozen at the RTL freeze, 772 rows
set ::plan(channel)          40.0
set ::plan(halo)             10.0
set ::plan(integrator_band)  400.0
set ::plan(sram_grid)        6.9
set ::plan(sram_top_offset)  0.8
set ::plan(lane_width)       6.0       ;# met4 trunk lane
set ::plan(corridor_width)   10.0      ;# met5 trunk corridor

# CLOCK TREE
set ::plan(integrator_fanouts) {2 2 3 4}     ;# halves, branches, rows, taps
set ::plan(datapath_fanouts)   {2 3 4 5}     ;# halves, branches, rows, taps
set ::plan(ring_fanouts)       {3}           ;# taps of clk_ring
set ::plan(net_cap)          0.10      ;# pF on one net above the leaves before it gets a second driver
set ::plan(trunk_cap_met4)   0.20e-3   ;# pF/um of the tree's met4 wires, as extracted
set ::plan(trunk_cap_met5)   0.22e-3   ;# pF/um of the tree's met5 wires, as extracted
set ::plan(inverter_level)   3         ;# clkinv_16 from the half bands up
set ::plan(trunk_repeaters)  1         ;# inverters on each wire from a band driver to a half band
set ::plan(trunk_net_cap)    0.24      ;# pF on one clkinv_16 net before it gets a second driver
set ::plan(move_margin)      0.12      ;# ns from the middle leaf edge before a leaf moves
set ::plan(move_radius)      200.0     ;# um from a leaf to a tap it may move to
set ::plan(move_limit)       4         ;# leaves that one tap takes
set ::plan(trim_leaf_master) sky130_fd_sc_hd__clkdlybuf4s15_2
set ::plan(trim_leaf_cap)    0.018     ;# pF at most on a leaf that becomes a delay cell
set ::plan(macro_leaf_master) sky130_fd_sc_hd__clkbuf_4
set ::plan(macro_leaf_masters) {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s25_2}
set ::plan(trim_margin)      0.25      ;# ns before the middle leaf
set ::plan(eco_rounds)       8         ;# rounds of the clock ECO on the routed layout
set ::plan(eco_latest)       3.45      ;# ns, latest sink arrival that the ECO aims at
set ::plan(eco_spread)       0.55      ;# ns, width of the window that every sink should reach
set ::plan(eco_guard)        0.02      ;# ns kept inside the window by a predicted move
set ::plan(eco_radius)       80.0      ;# um from a leaf to the neighbour whose tap it may take
set ::plan(eco_macro_radius) 250.0     ;# um for an SRAM clock pin's leaf, which stands apart
set ::plan(eco_far_radius)   200.0     ;# um for a leaf that no tap within eco_radius takes
set ::plan(eco_step)         0.08      ;# ns inside the window that a moved leaf aims at
set ::plan(eco_donor)        3         ;# leaves that one tap may give in a round
set ::plan(eco_hold_ratio)   0.5       ;# share of a move's slow-corner shift that hold sees at the fast corner
set ::plan(eco_hold_margin)  0.02      ;# ns of hold slack that a move keeps at the fast corner
set ::plan(eco_hold_floor)   -0.12     ;# ns of hold slack that a moving leaf may be predicted to fall to, under the delay cell's 0.16 ns at ff
set ::plan(eco_hold_fix)     0.04      ;# ns of hold slack under which an end gets a delay cell
set ::plan(eco_hold_setup)   1.0       ;# ns of setup slack that such an end must have
set ::plan(eco_hold_cell)    sky130_fd_sc_hd__dlygate4sd1_1
set ::plan(antenna_cell)     sky130_fd_sc_hd__diode_2
set ::plan(eco_bias)         0.05      ;# ns that a tap's net adds for the branch to a new leaf
set ::plan(macro_window)     0.28      ;# ns from an SRAM clock pin to its capture registers
set ::plan(balance_master)   sky130_fd_sc_hd__clkbuf_8
set ::plan(balance_steps)    6
set ::plan(balance_margin)   0.12      ;# ns
set ::plan(balance_offset)   0.25      ;# ns
set ::plan(balance_spacing)  25.0      ;# um between the band balance cells
set ::plan(leaf_sinks)       20        ;# registers on one leaf
set ::plan(leaf_cap)         0.055     ;# pF on one leaf net, estimated
set ::plan(leaf_net_cap)     0.040     ;# pF on one leaf net on the legal places
set ::plan(upper_row)        {u_fir_history_0 u_fir_history_1 u_fir_history_2 u_fir_history_3 u_deembed_coeff}
set ::plan(lower_row)        {u_command_delay_0 u_command_delay_1 u_command_delay_2 u_command_delay_3}

# MACRO LOOKUP
# The wrappers hold the macro as u_sram, and the separator of the flat name
# depends on the synthesis tool, so match the wrapper name as a whole word.
proc plan_find_macro {wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    if {[regexp "(^|\[./\])${wrapper}\[./\]u_sram$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro of $wrapper: [llength $found] matches"
  }
  return [lindex $found 0]
}

proc plan_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plan_snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# MACRO POSITIONS
# Returns wrapper name -> {x y} of the lower left corner in um, for the
# core box that the floorplan has made.
proc plan_macro_positions {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_x0 [plan_um [$core xMin]]
  set core_y0 [plan_um [$core yMin]]
  set core_x1 [plan_um [$core xMax]]
  set core_y1 [plan_um [$core yMax]]
  set channel $::plan(channel)
  set grid $::plan(sram_grid)
  set offset $::plan(sram_top_offset)

  set upper_master [[plan_find_macro [lindex $::plan(upper_row) 0]] getMaster]
  set upper_width [plan_um [$upper_master getWidth]]
  set upper_height [plan_um [$upper_master getHeight]]
  set lower_master [[plan_find_macro [lindex $::plan(lower_row) 0]] getMaster]
  set lower_width [plan_um [$lower_master getWidth]]
  set lower_height [plan_um [$lower_master getHeight]]

  # upper row: top edge under the integrator band, on the SRAM grid
  set top [expr {$core_y1 - $::plan(integrator_band) - $channel}]
  set top [expr {floor(($top - $offset) / $grid) * $grid + $offset}]
  set upper_y [expr {$top - $upper_height}]

  # lower row: a channel above the south edge, top edge on the SRAM grid
  set top [expr {$core_y0 + $channel + $lower_height}]
  set top [expr {ceil(($top - $offset) / $grid) * $grid + $offset}]
  set lower_y [expr {$top - $lower_height}]

  set positions [dict create]
  set x [expr {$core_x0 + $channel}]
  foreach wrapper $::plan(upper_row) {
    dict set positions $wrapper [list [plan_snap $x 0.005] [plan_snap $upper_y 0.005]]
    set x [expr {$x + $upper_width + $channel}]
  }

  # The lower row's middle channel lines up with the upper row's channel
  # between u_fir_history_2 and u_fir_history_3, where clk_adc enters, so
  # that one met4 lane runs from the pin through both rows.
  set count [llength $::plan(lower_row)]
  set row_width [expr {$count * $lower_width + ($count - 1) * $channel}]
  if {$core_x1 - $core_x0 < $row_width + 2 * $channel} {
    error "core is [expr {$row_width + 2 * $channel - ($core_x1 - $core_x0)}] um too narrow for the lower macro row"
  }
  set spine [expr {$core_x0 + $channel + 3 * ($upper_width + $channel) - $channel / 2.0}]
  set x [expr {$spine - ($count / 2) * $lower_width - ($count / 2 - 0.5) * $channel}]
  set x [expr {max($core_x0 + $channel, min($x, $core_x1 - $channel - $row_width))}]
  foreach wrapper $::plan(lower_row) {
    dict set positions $wrapper [list [plan_snap $x 0.005] [plan_snap $lower_y 0.005]]
    set x [expr {$x + $lower_width + $channel}]
  }
  return $positions
}

# BANDS AND TRUNK CORRIDORS
# Returns a dict of the rows' extents and the clock trunk's free tracks, in
# um: met4 lanes {x0 y0 x1 y1} and met5 corridors {x0 y0 x1 y1}.
proc plan_trunk {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_y1 [plan_um [$die yMax]]
  set core [$block getCoreArea]
  set core_x0 [plan_um [$core xMin]]
  set core_x1 [plan_um [$core xMax]]
  set positions [plan_macro_positions]

  foreach row {upper_row lower_row} {
    set master [[plan_find_macro [lindex $::plan($row) 0]] getMaster]
    set width [plan_um [$master getWidth]]
    set height [plan_um [$master getHeight]]
    set bottom [lindex [dict get $positions [lindex $::plan($row) 0]] 1]
    dict set trunk $row [list $bottom [expr {$bottom + $height}]]
    set centres {}
    foreach left [lrange $::plan($row) 0 end-1] {
      set x [lindex [dict get $positions $left] 0]
      lappend centres [expr {$x + $width + $::plan(channel) / 2.0}]
    }
    dict set trunk ${row}_channels $centres
  }

  lassign [dict get $trunk upper_row] upper_bottom upper_top
  lassign [dict get $trunk lower_row] lower_bottom lower_top
  set upper_mid [expr {($upper_bottom + $upper_top) / 2.0}]
  set lower_mid [expr {($lower_bottom + $lower_top) / 2.0}]
  set datapath_mid [expr {($lower_top + $upper_bottom) / 2.0}]

  # clk_adc enters in the channel between u_fir_history_2 and u_fir_history_3
  set pin_x [plan_snap [lindex [dict get $trunk upper_row_channels] 2] 0.92]
  set pin_x [expr {$pin_x + 0.46}]
  dict set trunk pin_x $pin_x

  set half [expr {$::plan(lane_width) / 2.0}]
  set lanes {}
  foreach x [dict get $trunk upper_row_channels] {
    set y1 [expr {$upper_top + $::plan(channel)}]
    if {abs($x - $pin_x) < $::plan(channel)} {
      set x $pin_x
      set y1 $die_y1
    }
    lappend lanes [list [expr {$x - $half}] $datapath_mid [expr {$x + $half}] $y1]
  }
  foreach x [dict get $trunk lower_row_channels] {
    if {abs($x - $pin_x) < $::plan(channel)} {
      set x $pin_x
    }
    lappend lanes [list [expr {$x - $half}] $lower_mid [expr {$x + $half}] $datapath_mid]
  }
  dict set trunk lanes $lanes

  set half [expr {$::plan(corridor_width) / 2.0}]
  set corridors {}
  foreach y [list $upper_mid $datapath_mid $lower_mid] {
    lappend corridors [list $core_x0 [expr {$y - $half}] $core_x1 [expr {$y + $half}]]
  }
  dict set trunk corridors $corridors
  return $trunk
}

# SCAN TWINS
# The kit names each scan flop after its plain flop with an s in front:
# dfxtp_1 becomes sdfxtp_1, dfrtp_2 sdfrtp_2, edfxtp_1 sedfxtp_1.
proc plan_scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} $master_name -> library cell]} {
    return ""
  }
  set twin [[ord::get_db] findMaster "${library}s${cell}"]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# CHANNEL KEEP-OUTS
# Soft placement blockages over the channels beside and below the macros,
# {x0 y0 x1 y1} in um. The channels that face the bands stay open, since the
# registers at the macro pins sit there.
proc plan_channel_blockages {} {
  set core [[ord::get_db_block] getCoreArea]
  set core_x0 [plan_um [$core xMin]]
  set core_y0 [plan_um [$core yMin]]
  set core_x1 [plan_um [$core xMax]]
  set positions [plan_macro_positions]
  set blockages {}
  foreach row {upper_row lower_row} {
    set master [[plan_find_macro [lindex $::plan($row) 0]] getMaster]
    set width [plan_um [$master getWidth]]
    set height [plan_um [$master getHeight]]
    set left $core_x0
    set bottom 0.0
    foreach wrapper $::plan($row) {
      lassign [dict get $positions $wrapper] x bottom
      lappend blockages [list $left $bottom $x [expr {$bottom + $height}]]
      set left [expr {$x + $width}]
    }
    set right [expr {$row eq "lower_row" ? $core_x1 : $left + $::plan(channel)}]
    lappend blockages [list $left $bottom $right [expr {$bottom + $height}]]
    if {$row eq "lower_row"} {
      lappend blockages [list $core_x0 $core_y0 $core_x1 $bottom]
    }
  }
  return $blockages
}
