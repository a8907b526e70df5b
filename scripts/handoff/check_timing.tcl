source [file join [file dirname [info script]] views.tcl]

lassign $argv liberty report tolerance_ps tolerance_pct
set ports [lrange $argv 4 end]
if {[llength $ports] == 0} {
  puts stderr "usage: tclsh check_timing.tcl LIBERTY TIMING_REPORT TOLERANCE_PS TOLERANCE_PERCENT PORT..."
  exit 2
}

set failures 0
proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}

# REPORT LINES
# A pin line holds up to four numbers (cap, slew, delay, time), an edge mark
# and a description. Returns {numbers mark description} or "".
proc pin_line {line} {
  if {[regexp {^\s*((?:-?\d+\.\d+\s+)+)([v^])\s+(.*?)\s*$} $line -> numbers mark description]} {
    return [list [regexp -all -inline {\S+} $numbers] $mark $description]
  }
  return ""
}

proc slew_of {numbers} {
  if {[llength $numbers] < 3} {
    error "no slew among '$numbers'"
  }
  lindex $numbers end-2
}

# One path of the report, as a dict of what the model's arcs stand for:
# the port, its edge, late (max) or early (min), the clock port and its
# slew, and for an output the arrival and its load, for an input the setup
# or hold margin and the port's slew.
proc read_path {text} {
  set lines [split $text "\n"]
  regexp {^\s*(\S+)} [lindex $lines 0] -> start
  if {![regexp {Path Type: (max|min)} $text -> delay]} {
    error "path from $start is neither a max nor a min path"
  }
  set arrival_at [lsearch -regexp $lines {data arrival time\s*$}]
  if {$arrival_at < 0 || ![regexp {(-?\d+\.\d+)\s+data arrival time} [lindex $lines $arrival_at] -> arrival]} {
    error "path from $start has no data arrival time"
  }
  set launch [lrange $lines 0 $arrival_at]
  set capture [lrange $lines [expr {$arrival_at + 1}] end]
  set path [dict create delay $delay]

  # launch side: the clock port, the input port or the output port
  set after_input_delay 0
  set last_cap ""
  foreach line $launch {
    set pin [pin_line $line]
    if {$pin eq ""} {
      continue
    }
    lassign $pin numbers mark description
    if {$description eq "input external delay"} {
      set after_input_delay 1
      continue
    }
    if {[regexp {^(\S+) \(in\)$} $description -> port]} {
      if {$after_input_delay} {
        dict set path kind input
        dict set path port $port
        dict set path edge [expr {$mark eq "^" ? "rise" : "fall"}]
        dict set path port_time [lindex $numbers end]
        dict set path port_slew [slew_of $numbers]
        set after_input_delay 0
      } elseif {![dict exists $path clock]} {
        dict set path clock $port
        dict set path clock_slew [slew_of $numbers]
      }
    } elseif {[regexp {^(\S+) \(out\)$} $description -> port]} {
      if {$last_cap eq ""} {
        error "path to $port shows no load"
      }
      dict set path kind output
      dict set path port $port
      dict set path edge [expr {$mark eq "^" ? "rise" : "fall"}]
      dict set path load $last_cap
      dict set path value $arrival
    }
    if {[llength $numbers] == 4} {
      set last_cap [lindex $numbers 0]
    }
  }
  if {![dict exists $path kind] || ![dict exists $path clock]} {
    error "path from $start: no port or no clock found"
  }
  if {![regexp {clock \S+ \((rise|fall) edge\)} [join $launch "\n"] -> launch_edge]} {
    error "path from $start: no launch edge"
  }
  dict set path clock_edge $launch_edge
  if {[dict get $path kind] eq "output"} {
    return $path
  }

  # capture side: edge time, clock port, last clock pin and the setup or
  # hold time
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set period ""
  set capture_time ""
  set library_time ""
  foreach line $capture {
    if {$period eq "" && [regexp {(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)} $line -> period capture_edge]} {
      dict set path clock_edge $capture_edge
      continue
    }
    if {[regexp "(-?\\d+\\.\\d+)\\s+-?\\d+\\.\\d+\\s+library $check time" $line -> library_time]} {
      break
    }
    set pin [pin_line $line]
    if {$pin eq ""} {
      continue
    }
    lassign $pin numbers mark description
    if {[regexp {^(\S+) \(in\)$} $description -> port]} {
      dict set path clock $port
      dict set path clock_slew [slew_of $numbers]
    } else {
      set capture_time [lindex $numbers end]
    }
  }
  if {$period eq "" || $capture_time eq "" || $library_time eq ""} {
    error "path from $start: no capture edge, clock pin or $check time"
  }
  set data [expr {$arrival - [dict get $path port_time]}]
  if {$check eq "setup"} {
    dict set path value [expr {$data - ($capture_time - $period) - $library_time}]
  } else {
    dict set path value [expr {($capture_time - $period) + $library_time - $data}]
  }
  return $path
}

# MODEL ARCS
# The model's early clock-to-output figures stand in the groups with an
# sdf_cond, the late ones in those without.
proc model_value {library templates pins path} {
  set port [dict get $path port]
  if {![dict exists $pins $port]} {
    error "no pin $port in the model"
  }
  set clock_edge [expr {[dict get $path clock_edge] eq "rise" ? "rising" : "falling"}]
  if {[dict get $path kind] eq "output"} {
    set type ${clock_edge}_edge
    set table_type [expr {[dict get $path edge] eq "rise" ? "cell_rise" : "cell_fall"}]
    set variables [dict create input_net_transition [dict get $path clock_slew] \
      related_pin_transition [dict get $path clock_slew] total_output_net_capacitance [dict get $path load]]
  } else {
    set type [expr {[dict get $path delay] eq "max" ? "setup" : "hold"}]_$clock_edge
    set table_type [expr {[dict get $path edge] eq "rise" ? "rise_constraint" : "fall_constraint"}]
    set variables [dict create related_pin_transition [dict get $path clock_slew] \
      constrained_pin_transition [dict get $path port_slew]]
  }
  set groups {}
  foreach timing [liberty_groups [dict get $pins $port] timing] {
    if {[liberty_value $timing timing_type] eq $type && [liberty_value $timing related_pin] eq [dict get $path clock]} {
      lappend groups $timing
    }
  }
  set early [expr {[dict get $path delay] eq "min"}]
  if {[llength $groups] > 1 || [dict get $path kind] eq "output"} {
    set groups [lmap timing $groups {expr {([liberty_value $timing sdf_cond] ne "") == $early ? $timing : [continue]}}]
  }
  set side [expr {$early ? "early" : "late"}]
  if {[llength $groups] != 1} {
    error "$port has [llength $groups] $side $type arcs from [dict get $path clock]"
  }
  set tables [liberty_groups [lindex $groups 0] $table_type]
  if {[llength $tables] != 1} {
    error "$port: no $table_type table in its $type arc"
  }
  liberty_table $templates [lindex $tables 0] $variables
}

if {[catch {
  set library [liberty_library [liberty_tree $liberty]]
  if {[liberty_value $library time_unit] ne "1ns" || [liberty_complex $library capacitive_load_unit] ne {1 pF}} {
    error "$liberty: the report's units are ns and pF, the view's [liberty_value $library time_unit] and\
      [liberty_complex $library capacitive_load_unit]"
  }
  set templates [liberty_templates $library]
  set pins [liberty_pins [liberty_cell $library rfpm]]
  set paths {}
  set text [read_text $report]
  set starts [lmap match [regexp -all -inline -indices {Startpoint:} $text] {lindex $match 0}]
  lappend starts [string length $text]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set path [read_path [string range $text [expr {[lindex $starts $index] + 11}] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]]
    dict set paths [dict get $path port],[dict get $path edge],[dict get $path delay] $path
  }

  foreach port $ports {
    foreach delay {max min} {
      foreach edge {rise fall} {
        if {![dict exists $paths $port,$edge,$delay]} {
          fail "$report: no $delay path with $port at its $edge"
          continue
        }
        set path [dict get $paths $port,$edge,$delay]
        if {[dict get $path kind] eq "output"} {
          set arc [expr {$delay eq "max" ? "late output" : "early output"}]
        } else {
          set arc [expr {$delay eq "max" ? "setup" : "hold"}]
        }
        set model [model_value $library $templates $pins $path]
        set block [dict get $path value]
        set allowed [expr {max($tolerance_ps / 1000.0, $tolerance_pct / 100.0 * abs($block))}]
        set line [format "%-16s %-12s %-4s from %-8s model %9.4f  report %9.4f  off %7.4f  (at most %.4f ns)" \
          $port $arc $edge [dict get $path clock] $model $block [expr {$model - $block}] $allowed]
        if {abs($model - $block) > $allowed} {
          fail $line
        } else {
          puts "pass  $line"
        }
      }
    }
  }
} message]} {
  fail "could not run: $message"
}

if {$failures > 0} {
  puts "FAIL  timing check of $liberty: $failures faults"
  exit 1
}
puts "pass  timing check of $liberty: [llength $ports] ports agree with $report"
