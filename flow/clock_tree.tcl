source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/padding.tcl

# Hooks run inside a procedure, so the procedures below read globals.
set ::tree_block [ord::get_db_block]
set ::tree_units [$::tree_block getDbUnitsPerMicron]
set block $::tree_block

# CELLS AND LOADS
set ::tree_upper_master sky130_fd_sc_hd__clkbuf_16
set ::tree_trunk_master sky130_fd_sc_hd__clkinv_16
set ::tree_leaf_master sky130_fd_sc_hd__clkbuf_4
set ::tree_wire_cap 0.00015    ;# pF/um, the platform's figure for met3 to met5

# The first library read is the slow one.
proc tree_pin_cap {master pin} {
  if {![info exists ::tree_caps($master/$pin)]} {
    set ::tree_caps($master/$pin) [get_property [lindex [get_lib_pins */$master/$pin] 0] capacitance]
  }
  return $::tree_caps($master/$pin)
}

proc tree_sink_cap {iterm} {
  return [tree_pin_cap [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
}

proc tree_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [expr {double($x) / $::tree_units}] [expr {double($y) / $::tree_units}]]
}

# Wire of a cluster's net: the half perimeter of its box, grown with the
# number of pins as a Steiner tree over a spread of pins grows.
proc tree_load {items} {
  set cap 0.0
  set xs {}
  set ys {}
  foreach item $items {
    lassign $item x y item_cap
    set cap [expr {$cap + $item_cap}]
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set wire [expr {$span * (1.0 + 0.25 * sqrt([llength $items]))}]
  return [expr {$cap + $wire * $::tree_wire_cap}]
}

proc tree_centre {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  set count [llength $items]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Items are {x y cap object}. A group is halved across the longer side of its
# box until each part holds at most max_count items and max_cap of load.
proc tree_clusters {items max_count max_cap} {
  if {[llength $items] <= 1 || ([llength $items] <= $max_count && [tree_load $items] <= $max_cap)} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set cut [expr {[llength $sorted] / 2}]
  return [concat [tree_clusters [lrange $sorted 0 [expr {$cut - 1}]] $max_count $max_cap] \
                 [tree_clusters [lrange $sorted $cut end] $max_count $max_cap]]
}

# Splits items into count groups of nearly equal load, cutting the longer
# side of their box each time.
proc tree_split {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set total [tcl::mathop::+ {*}[lmap item $sorted {lindex $item 2}]]
  set share [expr {$total * $first / $count}]
  set sum 0.0
  set cut 0
  foreach item $sorted {
    if {$sum >= $share && $cut > 0} {
      break
    }
    set sum [expr {$sum + [lindex $item 2]}]
    incr cut
  }
  set cut [expr {min($cut, [llength $sorted] - 1)}]
  return [concat [tree_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [tree_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# The output pin: X of a buffer, Y of an inverter, GCLK of a gate.
proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc tree_place {inst x y} {
  $inst setLocation [expr {round($x * $::tree_units)}] [expr {round($y * $::tree_units)}]
  $inst setPlacementStatus PLACED
}

proc tree_net {name} {
  set net [odb::dbNet_create $::tree_block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer of the tree at x, y (um) on the input net; returns its output net.
proc tree_buffer {name master x y input} {
  set inst [odb::dbInst_create $::tree_block [[ord::get_db] findMaster $master] $name]
  tree_place $inst $x $y
  [$inst findITerm A] connect $input
  set output [tree_net ${name}_out]
  [tree_output $inst] connect $output
  lappend ::tree_cells $inst
  return $output
}

proc tree_nearest {x y places} {
  set best -1
  set best_distance inf
  set index 0
  foreach place $places {
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  return $best
}

# LEAVES
# Every register hangs on a leaf cell with no buffer behind it: a clock gate
# for a gated register, a clkbuf_4 for the others. A gate whose registers do
# not fit one leaf is copied, and the copies take the registers by place.
# Registers join the leaves of their nearest tap, so no leaf spans two taps'
# regions. Returns a list of {x y cap input_iterm tap}.
proc tree_leaves {clock_net taps prefix} {
  set leaves {}
  set domains [dict create]
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_[0-9]+$} $master]} {
      set sinks {}
      foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$sink isInputSignal]} {
          lappend sinks $sink
        }
      }
      dict set domains $inst $sinks
    } elseif {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend ::tree_macro_pins $iterm
    } else {
      dict lappend domains direct $iterm
    }
  }

  set leaf_index 0
  dict for {domain sinks} $domains {
    set items {}
    foreach sink $sinks {
      lassign [tree_location $sink] x y
      lappend items [list $x $y [tree_sink_cap $sink] $sink]
    }
    set copy 0
    set clusters {}
    foreach group [tree_split $items [expr {int(ceil([llength $items] / double($::plan(leaf_sinks))))}]] {
      lappend clusters {*}[tree_clusters $group $::plan(leaf_sinks) $::plan(leaf_cap)]
    }
    foreach cluster $clusters {
      lassign [tree_centre $cluster] x y
      if {$domain eq "direct"} {
        set name ${prefix}_leaf_$leaf_index
        set inst [odb::dbInst_create $::tree_block [[ord::get_db] findMaster $::tree_leaf_master] $name]
        set output [tree_net ${name}_out]
        [$inst findITerm X] connect $output
        set input [$inst findITerm A]
      } elseif {$copy == 0} {
        set inst $domain
        set output [[$inst findITerm GCLK] getNet]
        set input [$inst findITerm CLK]
        $input disconnect
      } else {
        set inst [odb::dbInst_create $::tree_block [$domain getMaster] "[$domain getName]_leaf$copy"]
        foreach pin {GATE SCE} {
          [$inst findITerm $pin] connect [[$domain findITerm $pin] getNet]
        }
        set output [tree_net "[[[$domain findITerm GCLK] getNet] getName]_leaf$copy"]
        [$inst findITerm GCLK] connect $output
        set input [$inst findITerm CLK]
      }
      if {$domain ne "direct"} {
        incr copy
      }
      incr leaf_index
      tree_place $inst $x $y
      lappend ::tree_cells $inst
      foreach item $cluster {
        set sink [lindex $item 3]
        if {[$sink getNet] ne $output} {
          $sink disconnect
          $sink connect $output
        }
      }
      set input_cap [tree_pin_cap [[$inst getMaster] getName] [[$input getMTerm] getName]]
      lappend leaves [list $x $y $input_cap $input [tree_nearest $x $y $taps]]
    }
  }
  return $leaves
}

# MACRO CLOCK PINS
# Each SRAM clock pin gets a leaf of its own beside the pin, fed from the
# tap that feeds the leaves of the registers capturing the port's read data,
# so that the macro and those registers are clocked together. A port
# without reads takes the nearest tap. The pin alone is a light load, so the
# leaf is a clock delay cell, which matches the delay of a register leaf.
proc tree_capture_nets {macro port} {
  set votes [dict create]
  foreach iterm [$macro getITerms] {
    if {![string match "dout${port}*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set clock_pin [[$load getInst] findITerm CLK]
      if {![$load isInputSignal] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
      }
      set leaf_net [$clock_pin getNet]
      foreach driver [$leaf_net getITerms] {
        if {[$driver isOutputSignal]} {
          set leaf [$driver getInst]
          set leaf_input [expr {[$leaf findITerm A] ne "NULL" ? [$leaf findITerm A] : [$leaf findITerm CLK]}]
          dict incr votes [[$leaf_input getNet] getName]
        }
      }
    }
  }
  set best ""
  set most 0
  dict for {name count} $votes {
    if {$count > $most} {
      set most $count
      set best $name
    }
  }
  return $best
}

proc tree_macro_leaves {upper} {
  set index 0
  foreach iterm $::tree_macro_pins {
    set macro [$iterm getInst]
    set port [string index [[$iterm getMTerm] getName] end]
    lassign [tree_location $iterm] x y
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] / double($::tree_units)}]
    set y0 [expr {[$box yMin] / double($::tree_units)}]
    set x1 [expr {[$box xMax] / double($::tree_units)}]
    set y1 [expr {[$box yMax] / double($::tree_units)}]
    set gap [expr {$::plan(halo) + 2.0}]
    set distances [list [expr {$x - $x0}] [expr {$x1 - $x}] [expr {$y - $y0}] [expr {$y1 - $y}]]
    set side [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
    switch $side {
      0 { set x [expr {$x0 - $gap}] }
      1 { set x [expr {$x1 + $gap}] }
      2 { set y [expr {$y0 - $gap}] }
      3 { set y [expr {$y1 + $gap}] }
    }
    set name [tree_capture_nets $macro $port]
    if {$name ne ""} {
      set feed [$::tree_block findNet $name]
    } else {
      set feed [lindex [lindex $upper [tree_nearest $x $y $upper]] 4]
    }
    $iterm disconnect
    set output [tree_buffer clock_macro_leaf_$index $::plan(macro_leaf_master) $x $y $feed]
    $iterm connect $output
    incr index
  }
}

# A subtree over leaves {x y cap input_iterm ...}: the leaves are split into
# fanouts(0) groups of equal size, each group again by the next fanout, and
# the last groups hang on taps. Each cell sits at the centre of the cells it
# drives. Returns {x y input_iterm} of the subtree's top cell.
proc tree_build {items fanouts prefix} {
  set level [llength $fanouts]
  set master_name [expr {$level >= $::plan(inverter_level) ? $::tree_trunk_master : $::tree_upper_master}]
  set inst [odb::dbInst_create $::tree_block [[ord::get_db] findMaster $master_name] $prefix]
  lappend ::tree_levels($level) $inst
  set output [tree_net ${prefix}_out]
  [tree_output $inst] connect $output
  lappend ::tree_cells $inst
  if {[llength $fanouts] == 0} {
    lappend ::tree_taps [list {*}[tree_centre $items] 0 [$inst findITerm A] $output]
    foreach item $items {
      [lindex $item 3] connect $output
    }
    set children $items
  } else {
    set children {}
    set index 0
    foreach group [tree_split $items [lindex $fanouts 0]] {
      if {[llength $group] > 0} {
        lappend children [tree_build $group [lrange $fanouts 1 end] ${prefix}_$index]
        [lindex $children end 3] connect $output
        incr index
      }
    }
  }
  lassign [tree_centre $children] x y
  tree_place $inst $x $y
  return [list $x $y [tree_pin_cap $master_name A] [$inst findITerm A]]
}

# WIRE ESTIMATE
# Sign-off extracts about 0.2 fF/um on the tree's double-width met4 and met5
# wires over the logic, against 0.15 in the platform's figures, so the tree
# is sized with the extracted figure. The platform's figures come back once
# the tree stands.
set_layer_rc -layer met4 -capacitance $::plan(trunk_cap_met4) -resistance [expr {1.567e-4 / 2}]
set_layer_rc -layer met5 -capacitance $::plan(trunk_cap_met5) -resistance [expr {1.781e-5 / 2}]

# REPEATERS
# A band driver's wires to its half-band drivers are longer than one stage
# carries with a sharp edge. Every such wire of both bands gets the same
# number of inverting repeaters, evenly along it, so that every register
# keeps the same number of stages and of inversions.
proc tree_repeat {driver count} {
  set output [[tree_output $driver] getNet]
  lassign [tree_location [tree_output $driver]] x0 y0
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set index 0
  foreach iterm $loads {
    lassign [tree_location $iterm] x y
    set net $output
    for {set step 1} {$step <= $count} {incr step} {
      set share [expr {double($step) / ($count + 1)}]
      set net [tree_buffer [$driver getName]_repeat_${index}_$step $::tree_trunk_master \
        [expr {$x0 + $share * ($x - $x0)}] [expr {$y0 + $share * ($y - $y0)}] $net]
      lappend ::tree_levels(repeat) [$::tree_block findInst [$driver getName]_repeat_${index}_$step]
    }
    $iterm disconnect
    $iterm connect $net
    incr index
  }
}

# CLK_ADC
# Root at the pin, and on its net one trunk driver for each band, on the
# spine. Below each trunk driver the same number of levels in both bands:
# halves of the band, then groups of equal size down to the taps, each cell
# at the centre of the cells it drives. The leaves hang on the taps. Every
# register is seven cells from the pin.
set ::tree_cells {}
set ::tree_macro_pins {}
set trunk [plan_trunk]
set spine_x [dict get $trunk pin_x]
set split_y [lindex [dict get $trunk upper_row] 1]
set core [$block getCoreArea]
set core_y1 [expr {[$core yMax] / double($::tree_units)}]
set clock_net [[$block findBTerm clk_adc] getNet]

set leaves [tree_leaves $clock_net {{0 0}} clock]
set ::tree_taps {}
array unset ::tree_levels
set root [tree_buffer clock_root $::tree_trunk_master $spine_x [expr {$core_y1 - 15.0}] $clock_net]
foreach band {integrator datapath} {
  set items [lmap leaf $leaves {expr {([lindex $leaf 1] > $split_y) == ($band eq "integrator") ? $leaf : [continue]}}]
  set ::tree_band_leaves($band) $items
  set top [tree_build $items $::plan(${band}_fanouts) clock_$band]
  set inst [[lindex $top 3] getInst]
  tree_place $inst $spine_x [lindex $top 1]
  [lindex $top 3] connect $root
  tree_repeat $inst $::plan(trunk_repeaters)
}
tree_macro_leaves $::tree_taps

# HEAVY NETS
# A net of the tree that has to reach farther than most gets a second
# driver beside its own, on the same input, and the two share the loads by
# place. The level of every register stays the same. Levels are mended from
# the taps up, since each new driver adds a pin to the net above.
proc tree_mend {levels rounds} {
  foreach level $levels {
    for {set round 0} {$round < $rounds} {incr round} {
      estimate_parasitics -placement
      set added {}
      foreach inst $::tree_levels($level) {
        set output [[tree_output $inst] getNet]
        set limit [expr {[[$inst getMaster] getName] eq $::tree_trunk_master ? $::plan(trunk_net_cap) : $::plan(net_cap)}]
        if {[get_property [get_nets [$output getName]] capacitance] <= $limit} {
          continue
        }
        set items {}
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            lassign [tree_location $iterm] x y
            lappend items [list $x $y [tree_sink_cap $iterm] $iterm]
          }
        }
        if {[llength $items] < 2} {
          continue
        }
        lassign [tree_split $items 2] kept moved
        lassign [tree_location [$inst findITerm A]] x y
        lassign [tree_centre $moved] moved_x moved_y
        # Drivers of the trunk and of the half bands stay beside the first, so
        # that the net above them does not grow; lower ones move half way
        # towards their loads.
        set share [expr {$level in {0 1 2} ? 0.5 : 0.0}]
        set name [$inst getName]_d[incr ::tree_mend_index]
        set moved_net [tree_buffer $name [[$inst getMaster] getName] [expr {$x + $share * ($moved_x - $x)}] \
          [expr {$y + $share * ($moved_y - $y)}] [[$inst findITerm A] getNet]]
        foreach item $moved {
          [lindex $item 3] disconnect
          [lindex $item 3] connect $moved_net
        }
        lappend added [$::tree_block findInst $name]
        if {$level == 0} {
          lappend ::tree_taps [list $moved_x $moved_y 0 [[$::tree_block findInst $name] findITerm A] $moved_net]
        }
      }
      lappend ::tree_levels($level) {*}$added
      puts "clock tree: level $level, [llength $added] drivers added"
      if {[llength $added] == 0} {
        break
      }
    }
  }
}

set_propagated_clock [all_clocks]
set ::tree_mend_index 0
tree_mend {0 1 2 3 repeat 4} 3

# BAND BALANCE
# The integrator band lies next to the pin, so its branch reaches its leaves
# earlier than the datapath band's. Buffers ahead of its trunk driver, one
# at a time, bring its middle arrival to the datapath band's. Sign-off's
# extraction puts the datapath band's long trunk wires balance_offset later
# than this estimate does, relative to the integrator band's short ones.
# The buffers stand balance_spacing apart, since the router leaves a net
# between abutting cells on the lower layers.
proc tree_band_arrival {band} {
  set arrivals {}
  foreach leaf $::tree_band_leaves($band) {
    set inst [[lindex $leaf 3] getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend arrivals [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  set sorted [lsort -real $arrivals]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set feed [[[$block findInst clock_integrator] findITerm A] getNet]
set feed_y [lindex [tree_location [[$block findInst clock_integrator] findITerm A]] 1]
for {set step 0} {$step < $::plan(balance_steps)} {incr step} {
  estimate_parasitics -placement
  set lag [expr {[tree_band_arrival datapath] + $::plan(balance_offset) - [tree_band_arrival integrator]}]
  puts "clock tree: integrator band [format %.3f $lag] ns ahead of the datapath band"
  if {$lag < $::plan(balance_margin)} {
    break
  }
  set input [[$block findInst clock_integrator] findITerm A]
  $input disconnect
  set delay [tree_buffer clock_balance_$step $::plan(balance_master) [expr {$spine_x + 8.0 + $::plan(balance_spacing) * $step}] $feed_y $feed]
  $input connect $delay
  set feed $delay
}

foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne [$block findInst clock_root]} {
    error "clock tree: [[$iterm getInst] getName] still on clk_adc"
  }
}

# CLK_RING
# Root at the pin, then a driver and taps over the leaves as for clk_adc.
set ring_net [[$block findBTerm clk_ring] getNet]
set ring_leaves [tree_leaves $ring_net {{0 0}} ring]
set pin_box [[$block findBTerm clk_ring] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $::tree_units}]
set core_x0 [expr {[$core xMin] / double($::tree_units)}]
foreach iterm [$ring_net getITerms] {
  if {[$iterm isInputSignal]} {
    error "clock tree: [[$iterm getInst] getName] still on clk_ring"
  }
}
set ring_root [tree_buffer clock_ring_root $::tree_upper_master [expr {$core_x0 + 15.0}] $pin_y $ring_net]
set ring_top [tree_build $ring_leaves $::plan(ring_fanouts) clock_ring]
[lindex $ring_top 3] connect $ring_root

# LEGAL PLACES
# The new cells are legalized with the rest, and the leaves that come out
# early are trimmed on the legal places.
detailed_placement

# HEAVY LEAVES
# A leaf's edge at the registers must stay under sign-off's 150 ps at the
# typical corner, which a leaf cell reaches at about 0.047 pF. A leaf whose
# net is over leaf_net_cap on the legal places is copied, on the same tap,
# and the copy takes half its registers by place. A gate's copy keeps its
# enable and test inputs.
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set added 0
  foreach input [lmap leaf [concat $leaves $ring_leaves] {lindex $leaf 3}] {
    set inst [$input getInst]
    set on_ring [expr {[lsearch -exact [lmap leaf $ring_leaves {lindex $leaf 3}] $input] >= 0}]
    set output [[tree_output $inst] getNet]
    if {[get_property [get_nets [$output getName]] capacitance] <= $::plan(leaf_net_cap)} {
      continue
    }
    set items {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [tree_location $iterm] x y
        lappend items [list $x $y [tree_sink_cap $iterm] $iterm]
      }
    }
    if {[llength $items] < 2} {
      continue
    }
    lassign [tree_split $items 2] kept moved
    set name [$inst getName]_h$round
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {GATE SCE} {
      if {[$inst findITerm $pin] ne "NULL"} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
    }
    set copy_input [expr {[$copy findITerm A] ne "NULL" ? [$copy findITerm A] : [$copy findITerm CLK]}]
    $copy_input connect [$input getNet]
    set copy_net [tree_net ${name}_out]
    [tree_output $copy] connect $copy_net
    foreach item $moved {
      [lindex $item 3] disconnect
      [lindex $item 3] connect $copy_net
    }
    tree_place $copy {*}[tree_centre $moved]
    tree_place $inst {*}[tree_centre $kept]
    lappend ::tree_cells $copy
    if {$on_ring} {
      lappend ring_leaves [list {*}[tree_centre $moved] 0 $copy_input]
    } else {
      lappend leaves [list {*}[tree_centre $moved] 0 $copy_input]
    }
    incr added
  }
  puts "clock tree: $added heavy leaves copied"
  if {$added == 0} {
    break
  }
  detailed_placement
}

# The leaf copies load their taps, so taps and rows are mended again.
tree_mend {0 1} 2
detailed_placement

# LEAF MOVES
# Taps differ in their edges by the length of their branches. A leaf whose
# edge lies more than move_margin from the middle of all leaves moves to a
# tap within move_radius whose edge brings it nearest the middle, and each
# tap takes at most move_limit such leaves.
estimate_parasitics -placement
set tap_arrival [dict create]
set tap_places {}
foreach tap $::tree_taps {
  set net [lindex $tap 4]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  dict set tap_arrival [$net getName] [get_property [get_pins [$driver getName]/[[[tree_output $driver] getMTerm] getName]] arrival_max_rise]
  lappend tap_places [list {*}[tree_location [tree_output $driver]] $net]
}
set leaf_edges {}
foreach leaf $leaves {
  set input [lindex $leaf 3]
  set inst [$input getInst]
  lappend leaf_edges [list [get_property [get_pins [$inst getName]/[[[tree_output $inst] getMTerm] getName]] arrival_max_rise] $input]
}
set middle [lindex [lsort -real [lmap item $leaf_edges {lindex $item 0}]] [expr {[llength $leaf_edges] / 2}]]
set taken [dict create]
set moved 0
foreach item $leaf_edges {
  lassign $item arrival input
  if {abs($arrival - $middle) <= $::plan(move_margin)} {
    continue
  }
  set net [$input getNet]
  if {![dict exists $tap_arrival [$net getName]]} {
    continue
  }
  set shift [expr {$arrival - [dict get $tap_arrival [$net getName]]}]
  lassign [tree_location $input] x y
  set best ""
  set best_error [expr {abs($arrival - $middle) - 0.05}]
  # A leaf far from the middle may look twice as far for its tap.
  set radius [expr {abs($arrival - $middle) > 2 * $::plan(move_margin) ? 2 * $::plan(move_radius) : $::plan(move_radius)}]
  foreach place $tap_places {
    lassign $place tap_x tap_y tap_net
    if {abs($tap_x - $x) + abs($tap_y - $y) > $radius} {
      continue
    }
    if {[dict exists $taken [$tap_net getName]] && [dict get $taken [$tap_net getName]] >= $::plan(move_limit)} {
      continue
    }
    set error [expr {abs($shift + [dict get $tap_arrival [$tap_net getName]] - $middle)}]
    if {$error < $best_error} {
      set best_error $error
      set best $tap_net
    }
  }
  if {$best ne ""} {
    $input disconnect
    $input connect $best
    dict incr taken [$best getName]
    incr moved
  }
}
puts "clock tree: middle leaf edge [format %.3f $middle] ns, $moved leaves moved to other taps"

# EMPTY DRIVERS
# A tap that gave all its leaves away is removed, and so is a driver above
# it that is left with nothing to drive.
set removed {}
set again 1
while {$again} {
  set again 0
  foreach inst $::tree_cells {
    if {[tree_output $inst] eq "NULL"} {
      continue
    }
    set output [[tree_output $inst] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
      continue
    }
    set ::tree_cells [lsearch -all -inline -not -exact $::tree_cells $inst]
    lappend removed [$output getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set again 1
    break
  }
}
set ::tree_taps [lmap tap $::tree_taps {expr {[lindex $tap 4] in $removed ? [continue] : $tap}}]
puts "clock tree: [llength $removed] drivers left without loads removed"

# EARLY LEAVES
# A clkbuf_4 leaf whose edge comes more than trim_margin before the middle
# of all leaves becomes a clock delay cell. Early gates are left to the
# clock ECO after routing, since a buffer ahead of a gate would make a net
# above the leaves a few microns long.
set ::tree_leaf_inputs [lmap leaf $leaves {lindex $leaf 3}]
foreach inst $::tree_cells {
  if {[string match clock_macro_leaf_* [$inst getName]]} {
    lappend ::tree_leaf_inputs [$inst findITerm A]
  }
}
proc tree_leaf_arrivals {} {
  set arrivals {}
  foreach input $::tree_leaf_inputs {
    set inst [$input getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend arrivals [list [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise] $input]
      }
    }
  }
  return $arrivals
}
estimate_parasitics -placement
set arrivals [tree_leaf_arrivals]
set middle [lindex [lsort -real [lmap item $arrivals {lindex $item 0}]] [expr {[llength $arrivals] / 2}]]
set trimmed 0
foreach item $arrivals {
  lassign $item arrival input
  if {$arrival >= $middle - $::plan(trim_margin)} {
    continue
  }
  set inst [$input getInst]
  set load [get_property [get_nets [[[tree_output $inst] getNet] getName]] capacitance]
  if {[[$inst getMaster] getName] ne $::tree_leaf_master} {
    continue
  }
  # The delay cell's edge stays sharp enough only on a light leaf.
  if {$load > $::plan(trim_leaf_cap)} {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $::plan(trim_leaf_master)]
  incr trimmed
}
puts "clock tree: middle leaf edge [format %.3f $middle] ns, $trimmed early leaves trimmed"
detailed_placement

# MACRO LEAVES
# Each SRAM clock pin with capture registers takes the leaf cell, of
# macro_leaf_masters, that puts its edge nearest the middle of those
# registers' edges.
proc tree_capture_pins {macro port} {
  set pins {}
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[string match "dout${port}*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  # Read data may pass buffers that repair added before it reaches a register.
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend pins [get_pins [$inst getName]/CLK]
        } elseif {[[$inst getMaster] getType] ne "BLOCK"} {
          set output [tree_output $inst]
          if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [lsort -unique $pins]
}

estimate_parasitics -placement
foreach iterm $::tree_macro_pins {
  set macro [$iterm getInst]
  set port [string index [[$iterm getMTerm] getName] end]
  set registers [tree_capture_pins $macro $port]
  if {[llength $registers] == 0} {
    continue
  }
  set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
  set middle [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
  foreach leaf_iterm [[$iterm getNet] getITerms] {
    if {[$leaf_iterm isOutputSignal]} {
      set leaf [$leaf_iterm getInst]
    }
  }
  set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
  set best ""
  set best_error inf
  foreach master $::plan(macro_leaf_masters) {
    $leaf swapMaster [[ord::get_db] findMaster $master]
    set error [expr {abs([get_property $pin arrival_max_rise] - $middle)}]
    if {$error < $best_error} {
      set best_error $error
      set best $master
    }
  }
  $leaf swapMaster [[ord::get_db] findMaster $best]
  puts "clock tree: [$macro getName] clk$port on $best, [format %.3f $best_error] ns from the middle of [llength $registers] registers"
}
detailed_placement

# The platform's wire figures again, for the timing repairs that follow
source $::env(PLATFORM_DIR)/setRC.tcl

# HELD
# The tree builder keeps the tree as it stands, and repairs leave its cells
# alone.
foreach inst $::tree_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $::tree_cells {get_cells [$inst getName]}]
set ::env(CTS_ARGS) [list -keep_tree -apply_ndr none]
puts "clock tree: [llength $::tree_taps] taps, [llength $leaves] leaves, \
[llength $::tree_macro_pins] macro clock pins, [llength $ring_leaves] clk_ring leaves"
