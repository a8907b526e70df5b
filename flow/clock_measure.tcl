source $::env(FLOW_DIR)/plan.tcl

# LAYOUT AND PARASITICS
# The routed layout comes in as DEF and is extracted as sign-off extracts
# it: the kit's rules, with the kit's cut resistances, at the slow corner
# for the clock's arrivals and at the fast one for hold.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_def $::env(CLOCK_ECO_DEF)
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner model} {slow max fast min} {
  define_process_corner -ext_model_index 0 $model
  extract_parasitics -ext_model_file $rules.$model.calibre
  write_spef $::env(CLOCK_ECO_SPEF).$model
}
read_spef -corner slow $::env(CLOCK_ECO_SPEF).max
read_spef -corner fast $::env(CLOCK_ECO_SPEF).min

# The flow's mode of the constraints leaves scan_en and test_mode free, so
# that hold is seen on the functional and the shift paths at once.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# LEAVES
# A leaf drives register or macro clock pins of clk_adc. Each leaf is seen
# by its input arrival, its sinks' earliest and latest arrivals, and its
# place.
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set sinks [dict create]
set sink_pins [dict create]
set cells [dict create]
proc leaf_of {pin} {
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
}
set register_arrival [dict create]
foreach pin [all_registers -clock clk_adc -clock_pins] {
  dict set register_arrival [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [get_property $pin arrival_max_rise]
  set cell [leaf_of $pin]
  set name [[sta::sta_to_db_inst $cell] getName]
  dict set cells $name $cell
  dict lappend sinks $name [get_property $pin arrival_max_rise]
  dict lappend sink_pins $name $pin
}
foreach macro [get_cells -filter "ref_name =~ sky130_sram_*"] {
  foreach port {0 1} {
    set pin [get_pins [get_full_name $macro]/clk$port]
    set cell [leaf_of $pin]
    set name [[sta::sta_to_db_inst $cell] getName]
    dict set cells $name $cell
    dict lappend sinks $name [get_property $pin arrival_max_rise]
    dict lappend sink_pins $name $pin
  }
}

set leaves [dict create]
set taps [dict create]
set all {}
dict for {name arrivals} $sinks {
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  set tap [[$input getNet] getName]
  lassign [$inst getLocation] x y
  set arrivals [lsort -real $arrivals]
  set input_pin [get_pins -of_objects [dict get $cells $name] -filter "name == [[$input getMTerm] getName]"]
  dict set leaves $name [list [get_property $input_pin arrival_max_rise] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {$x / $units}] [expr {$y / $units}] $tap [[$input getMTerm] getName]]
  dict lappend taps $tap $name
  lappend all {*}$arrivals
}
set all [lsort -real $all]
set first [lindex $all 0]
set last [lindex $all end]

# MACRO CAPTURE WINDOWS
# An SRAM clock pin must lie within macro_window of every register that
# captures its read data, found as the clock check finds them: the first
# registers on each path, through at most eight gates. Those registers'
# leaves must in turn lie within macro_window of the clock pin, so that a
# port whose registers spread over most of twice the window can still be
# closed from both sides.
set windows [dict create]
set capture_windows [dict create]
foreach macro [$block getInsts] {
  if {![string match sky130_sram_* [[$macro getMaster] getName]]} {
    continue
  }
  foreach port {0 1} {
    set nets {}
    foreach iterm [$macro getITerms] {
      if {[string match "dout${port}*" [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    set registers {}
    set capture_names {}
    for {set depth 0} {$depth <= 8 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {![$load isInputSignal] || [[$inst getMaster] getType] eq "BLOCK"} {
            continue
          }
          if {[dict exists $register_arrival [$inst getName]]} {
            lappend registers [dict get $register_arrival [$inst getName]]
            lappend capture_names [$inst getName]
            continue
          }
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
      set nets $next
    }
    if {[llength $registers] == 0} {
      continue
    }
    set clock_net [[$macro findITerm clk$port] getNet]
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set windows [[$iterm getInst] getName] \
          [list [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
      }
    }
    set pin_arrival [get_property [get_pins [$macro getName]/clk$port] arrival_max_rise]
    foreach name [lsort -unique $capture_names] {
      dict lappend capture_windows $name $pin_arrival
    }
  }
}

# Window of each leaf that clocks capture registers
set register_windows [dict create]
dict for {name pins} $sink_pins {
  foreach pin $pins {
    set register [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
    if {![dict exists $capture_windows $register]} {
      continue
    }
    set arrivals [dict get $capture_windows $register]
    set lo [expr {[tcl::mathfunc::max {*}$arrivals] - $::plan(macro_window)}]
    set hi [expr {[tcl::mathfunc::min {*}$arrivals] + $::plan(macro_window)}]
    if {[dict exists $register_windows $name]} {
      lassign [dict get $register_windows $name] old_lo old_hi
      set lo [expr {max($lo, $old_lo)}]
      set hi [expr {min($hi, $old_hi)}]
    }
    dict set register_windows $name [list $lo $hi]
  }
}

# WINDOW
# Every sink should end up between low and high. The window keeps its
# width and slides down from the latest arrival that the limit allows to
# the place where it holds the most sinks.
set width $::plan(eco_spread)
set high [expr {min($::plan(eco_latest), $last)}]
set best_high $high
set best_count -1
for {set step 0} {$step <= 40} {incr step} {
  set try [expr {$high - 0.005 * $step}]
  set count 0
  foreach value $all {
    if {$value >= $try - $width && $value <= $try} {
      incr count
    }
  }
  if {$count > $best_count} {
    set best_count $count
    set best_high $try
  }
}
set high $best_high
set low [expr {$high - $width}]
set centre [expr {($high + $low) / 2.0}]
set guard $::plan(eco_guard)

# HOLD
# A leaf that comes later takes hold slack from the paths that its
# registers capture, and one that comes earlier from the paths that they
# launch. The fast corner's slack at the registers' data and output pins
# gives both, and a move's shift counts at eco_hold_ratio of its figure at
# the slow corner. The moving leaf may fall to eco_hold_floor, which the
# hold repair after the moves makes up with a delay cell on the few ends
# concerned; the other leaves of both taps keep eco_hold_margin, those of
# the giving tap for half the bias, by which they came earlier.
proc pin_slack {pin} {
  set slack [get_property $pin slack_min]
  return [expr {[string is double -strict $slack] ? $slack : 1.0e9}]
}

proc pin_slack_max {pin} {
  set slack [get_property $pin slack_max]
  return [expr {[string is double -strict $slack] ? $slack : 1.0e9}]
}

proc leaf_hold {name} {
  if {[dict exists $::hold_cache $name]} {
    return [dict get $::hold_cache $name]
  }
  set capture 1.0e9
  set launch 1.0e9
  foreach sink [dict get $::sink_pins $name] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $sink]] {
      if {[get_full_name $pin] eq [get_full_name $sink]} {
        continue
      }
      set slack [pin_slack $pin]
      if {[get_property $pin direction] eq "input"} {
        set capture [expr {min($capture, $slack)}]
      } else {
        set launch [expr {min($launch, $slack)}]
      }
    }
  }
  dict set ::hold_cache $name [list $capture $launch]
  return [list $capture $launch]
}

proc hold_allows {name shift floor} {
  lassign [leaf_hold $name] capture launch
  set loss [expr {$::plan(eco_hold_ratio) * abs($shift)}]
  if {$shift > 0} {
    return [expr {$capture - $loss >= $floor}]
  }
  return [expr {$launch - $loss >= $floor}]
}

proc tap_hold_allows {tap shift {except {}}} {
  foreach name [dict get $::taps $tap] {
    if {$name ni $except && ![hold_allows $name $shift $::plan(eco_hold_margin)]} {
      return 0
    }
  }
  return 1
}

set hold_cache [dict create]

# MOVES
# A leaf with a sink outside the window moves to the tap of a nearby leaf
# whose input arrival brings it just inside, by eco_step. An SRAM clock
# pin's leaf stands beside its macro, away from the register leaves, so it
# looks farther. The new arrivals
# are predicted from that neighbour's input arrival, since the leaf joins
# its tap's net close to it, plus eco_bias for the branch that the tap's
# net gains. A tap takes a leaf only if its own latest sink stays under the
# window with that bias added. In each round a tap takes at most one leaf,
# or gives up to eco_donor, so that the predictions hold.
set tap_late [dict create]
dict for {name leaf} $leaves {
  lassign $leaf - - late - - tap
  if {![dict exists $tap_late $tap] || [dict get $tap_late $tap] < $late} {
    dict set tap_late $tap $late
  }
}
set busy [dict create]
set moves {}
set outside 0
set order {}
dict for {name leaf} $leaves {
  lassign $leaf input early late x y tap
  set lo $low
  set hi $high
  if {[dict exists $windows $name]} {
    lassign [dict get $windows $name] reg_first reg_last
    set lo [expr {max($lo, $reg_last - $::plan(macro_window))}]
    set hi [expr {min($hi, $reg_first + $::plan(macro_window))}]
  }
  if {[dict exists $register_windows $name]} {
    lassign [dict get $register_windows $name] reg_lo reg_hi
    set lo [expr {max($lo, $reg_lo)}]
    set hi [expr {min($hi, $reg_hi)}]
  }
  set miss [expr {max($lo - $early, $late - $hi, 0.0)}]
  if {$miss > 0} {
    incr outside
    lappend order [list $name $miss $lo $hi]
  }
}
# The other leaves outside the window are moving too, so the giving tap's
# check leaves them out. Two early leaves on one tap held each other there
# on one layout.
set moving [lmap item $order {lindex $item 0}]
set bias $::plan(eco_bias)
foreach item [lsort -real -decreasing -index 1 $order] {
  lassign $item name miss lo hi
  lassign [dict get $leaves $name] input early late x y tap pin
  if {[dict exists $busy $tap] && [dict get $busy $tap] >= $::plan(eco_donor)} {
    continue
  }
  set radius [expr {[dict exists $windows $name] ? $::plan(eco_macro_radius) : $::plan(eco_radius)}]
  set best ""
  set best_score inf
  # A leaf that no tap within the radius takes looks as far as the tree
  # script's moves reach.
  foreach reach [lsort -real -unique [list $radius [expr {max($radius, $::plan(eco_far_radius))}]]] {
    if {$best ne ""} {
      break
    }
    dict for {other leaf} $leaves {
      lassign $leaf other_input - - other_x other_y other_tap
      if {$other_tap eq $tap || [dict exists $busy $other_tap] || ![string match clock_* $other_tap]} {
        continue
      }
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$distance > $reach || [dict get $tap_late $other_tap] + $bias > $high - $guard} {
        continue
      }
      set shift [expr {$other_input - $input + $bias}]
      set new_early [expr {$early + $shift}]
      set new_late [expr {$late + $shift}]
      if {$new_early < $lo + $guard || $new_late > $hi - $guard} {
        continue
      }
      if {![hold_allows $name $shift $::plan(eco_hold_floor)] || ![tap_hold_allows $other_tap $bias]
          || ![tap_hold_allows $tap [expr {-$bias / 2.0}] $moving]} {
        continue
      }
      if {$late > $hi} {
        set score [expr {abs($new_late - ($hi - $::plan(eco_step)))}]
      } else {
        set score [expr {abs($new_early - ($lo + $::plan(eco_step)))}]
      }
      set score [expr {$score + $distance / 2000.0}]
      if {$score < $best_score} {
        set best_score $score
        set best $other_tap
      }
    }
  }
  if {$best ne ""} {
    dict incr busy $tap
    dict set busy $best $::plan(eco_donor)
    lappend moves [list $name $pin $best]
  }
}

# HOLD REPAIR
# An end whose hold slack at the fast corner lies under eco_hold_fix once
# the moves are over gets a delay cell ahead of its pin. Hold ends are
# short paths; one with less than eco_hold_setup of setup slack is left
# for sign-off to report.
# The path ends are read out before any other query, which would free them.
set ends {}
foreach end [find_timing_paths -path_delay min -slack_max $::plan(eco_hold_fix) -group_path_count 1000 -endpoint_path_count 1] {
  lappend ends [list [get_property $end endpoint] [get_property $end slack]]
}
set holds {}
foreach end $ends {
  lassign $end pin slack
  if {[pin_slack_max $pin] < $::plan(eco_hold_setup)} {
    puts "clock measure: [get_full_name $pin] misses hold by $slack ns with too little setup slack to delay"
    continue
  }
  lappend holds [list [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] [get_property $pin lib_pin_name] $slack]
}

set stream [open $::env(CLOCK_ECO_MOVES).leaves w]
dict for {name leaf} $leaves {
  puts $stream [list $name {*}$leaf]
}
close $stream

set stream [open $::env(CLOCK_ECO_MOVES) w]
puts $stream "set ::clock_eco_moves [list $moves]"
puts $stream "set ::clock_eco_holds [list $holds]"
puts $stream "set ::clock_eco_summary [list [format {sinks %.3f to %.3f ns, window %.3f to %.3f ns, %d leaves outside, %d moves, worst setup %.3f ns and hold %.3f ns} \
  $first $last $low $high $outside [llength $moves] [sta::worst_slack -max] [sta::worst_slack -min]]]"
close $stream
