source $::env(FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_count 8

# FIRST PLACEMENT
# The pins are fixed, so the flow skips its own first placement. This one
# only gives the chains their order, and the timing-driven placement follows.
global_placement -density [place_density_with_lb_addon]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_term {inst} {
  set iterm [$inst findITerm Q]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Q_N]
  }
  return $iterm
}

proc remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# A synchroniser's first register is named stage1, whatever suffix synthesis
# adds to the instance (stage1_reg, stage1$_DFF_PN0_).
proc is_synchroniser_input {inst} {
  set pattern {(^|[./])stage1(_reg|\$[A-Za-z0-9_]*)?(\[0\])?$}
  set net [[output_term $inst] getNet]
  return [expr {[regexp $pattern [$inst getName]] || ($net ne "NULL" && [regexp $pattern [$net getName]])}]
}

# The serpentine runs through an even number of rows, so that the chain
# starts and ends at the west side, where the scan pins are.
proc serpentine {flops} {
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign [centre $flop] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set rows [expr {2 * max(1, round(sqrt($height * $count / (12.0 * $width))))}]

  set by_y [lsort -decreasing -integer -command {apply {{a b} {
    expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
  }}} $flops]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set first [expr {$row * $count / $rows}]
    set last [expr {($row + 1) * $count / $rows - 1}]
    set direction [expr {$row % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort $direction -integer -command {apply {{a b} {
      expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
    }}} [lrange $by_y $first $last]]
  }
  return $order
}

# CLOCK DOMAINS
set domain [dict create]
set falling [dict create]
foreach clock {clk_adc clk_ring} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
  }
  foreach cell [all_registers -fall_clock $clock -cells] {
    dict set falling [[sta::sta_to_db_inst $cell] getName] 1
  }
}

set flops(clk_adc) {}
set flops(clk_ring) {}
set faults {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $domain $name]} {
    lappend faults "$name has neither clock"
    continue
  }
  lappend flops([dict get $domain $name]) $inst
}
if {[llength $faults] > 0} {
  error "scan chains: [join [lrange $faults 0 19] {; }]"
}

# CHAIN MEMBERS
# Chain 0 takes the clk_ring flops. The clk_adc flops are cut into seven
# bands of equal count from north to south, chain 1 the northmost.
set chains [list $flops(clk_ring)]
set by_y [lsort -decreasing -integer -command {apply {{a b} {
  expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}
}}} $flops(clk_adc)]
set count [llength $by_y]
for {set chain 1} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain - 1) * $count / ($chain_count - 1)}]
  set last [expr {$chain * $count / ($chain_count - 1) - 1}]
  lappend chains [lrange $by_y $first $last]
}

# CHAIN ORDER
# Falling-edge flops go first, so that no bit is passed on twice in a cycle.
# A synchroniser's first stage never ends a chain.
set ordered {}
foreach members $chains {
  set order [serpentine $members]
  set early {}
  set late {}
  foreach flop $order {
    if {[dict exists $falling [$flop getName]]} {
      lappend early $flop
    } else {
      lappend late $flop
    }
  }
  set order [concat $early $late]
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_synchroniser_input [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan chains: a chain holds only synchroniser first stages"
  }
  set last [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend order $last
  lappend ordered $order
}

# STITCH
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set report [open $::env(REPORTS_DIR)/3_scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $ordered $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last_centre ""
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[output_term $flop] getNet]
    if {$last_centre ne ""} {
      lassign $last_centre x0 y0
      lassign [centre $flop] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set last_centre [centre $flop]
  }

  # scan_out comes tied low from synthesis: take the tie off the port
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set driver [$iterm getInst]
    set driver_master [[$driver getMaster] getName]
    if {![regexp {__(conb|buf)_} $driver_master]} {
      error "scan chains: scan_out\[$chain\] is driven by $driver_master, not a tie"
    }
    $iterm disconnect
    if {[regexp {__buf_} $driver_master]} {
      set input_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      foreach input_term [$input_net getITerms] {
        if {[$input_term getIoType] ne "OUTPUT"} {
          continue
        }
        set tie [$input_term getInst]
        if {![regexp {__conb_} [[$tie getMaster] getName]]} {
          error "scan chains: scan_out\[$chain\] is buffered from [[$tie getMaster] getName], not a tie"
        }
      }
      if {[llength [$input_net getITerms]] == 1} {
        [lindex [$input_net getITerms] 0] disconnect
        remove_if_unused $tie
        odb::dbNet_destroy $input_net
      }
    } else {
      remove_if_unused $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  lassign $last_centre x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set clock [expr {$chain == 0 ? "clk_ring" : "clk_adc"}]
  puts $report [format "chain %d  %-8s  %6d flops  %8.0f um  first %s  last %s" $chain $clock \
    [llength $order] [expr {$length / double($units)}] \
    [string map {\\ {}} [[lindex $order 0] getName]] [string map {\\ {}} [[lindex $order end] getName]]]
}
close $report

# SCAN ENABLE TREE
# Sinks are split at the median of the longer side until each group has at
# most 40, and the group drivers in turn until at most 12 are left, which a
# root buffer drives. The tree is kept through the timing-driven placement,
# which would otherwise take it out.
proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_groups [lrange $sorted $half end] $limit]]
}

proc drive_group {group master name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_net]
  set buffer [odb::dbInst_create $block $master $name]
  set x 0
  set y 0
  foreach item $group {
    lassign $item item_x item_y iterm
    $iterm disconnect
    $iterm connect $net
    incr x $item_x
    incr y $item_y
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $x $y [$buffer findITerm A]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set items {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend items [list {*}[centre [$iterm getInst]] $iterm]
  }
}
set leaf_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set branch_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set level 0
set limit 40
set master $leaf_master
while {[llength $items] > 12} {
  incr level
  set index 0
  set drivers {}
  foreach group [split_groups $items $limit] {
    lappend drivers [drive_group $group $master scan_enable_tree_${level}_[incr index]]
  }
  set items $drivers
  set limit 12
  set master $branch_master
}
set root [drive_group $items [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16] scan_enable_tree_root]
[lindex $root 2] connect $scan_enable
global_connect
foreach inst [$block getInsts] {
  if {[string match scan_enable_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match scan_enable_tree_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}
