source [file join [file dirname [info script]] views.tcl]

lassign $argv tolerance_ps load
set liberty_files [lrange $argv 2 end]
if {[llength $liberty_files] < 2} {
  puts stderr "usage: tclsh check_corners.tcl TOLERANCE_PS LOAD_PF LIBERTY... (slowest corner first)"
  exit 2
}

set failures 0
proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}

# CLOCK-TO-OUTPUT FIGURES
# Returns {port,clock,type,table,side value} for every clock-to-output table
# of the view, at a clock slew of 0 and the given load.
proc output_figures {liberty load} {
  set library [liberty_library [liberty_tree $liberty]]
  set templates [liberty_templates $library]
  set variables [dict create input_net_transition 0.0 related_pin_transition 0.0 total_output_net_capacitance $load]
  set figures [dict create]
  dict for {port pin} [liberty_pins [liberty_cell $library rfpm]] {
    if {[liberty_value $pin direction] ne "output"} {
      continue
    }
    foreach timing [liberty_groups $pin timing] {
      set type [liberty_value $timing timing_type]
      if {$type ni {rising_edge falling_edge}} {
        continue
      }
      set side [expr {[liberty_value $timing sdf_cond] eq "" ? "late" : "early"}]
      foreach table_type {cell_rise cell_fall} {
        foreach table [liberty_groups $timing $table_type] {
          dict set figures $port,[liberty_value $timing related_pin],$type,$table_type,$side \
            [liberty_table $templates $table $variables]
        }
      }
    }
  }
  if {[dict size $figures] == 0} {
    error "$liberty: no clock-to-output tables"
  }
  return $figures
}

# ORDER OF THE CORNERS
# Each view's early and late clock-to-output figures must lie below those of
# the slower corner before it, so that no view holds another corner's delays.
if {[catch {
  set previous ""
  foreach liberty $liberty_files {
    set figures [output_figures $liberty $load]
    if {$previous ne ""} {
      set count 0
      set closest ""
      dict for {key slower} $previous_figures {
        if {![dict exists $figures $key]} {
          fail "$liberty: no table $key, which $previous has"
          continue
        }
        set faster [dict get $figures $key]
        if {$closest eq "" || $faster / $slower > [lindex $closest 1] / [lindex $closest 2]} {
          set closest [list $key $faster $slower]
        }
        if {$faster > $slower - $tolerance_ps / 1000.0} {
          fail [format "%s: %s is %.4f ns, not below %.4f ns in %s" $liberty $key $faster $slower $previous]
          incr count
        }
      }
      if {$count == 0} {
        lassign $closest key faster slower
        puts [format "pass  %s: %d clock-to-output figures below %s, closest %s at %.4f against %.4f ns" \
          [file tail $liberty] [dict size $figures] [file tail $previous] $key $faster $slower]
      }
    }
    set previous $liberty
    set previous_figures $figures
  }
} message]} {
  fail "could not run: $message"
}

if {$failures > 0} {
  puts "FAIL  corner order: $failures faults"
  exit 1
}
puts "pass  corner order: each view's clock-to-output figures lie below the slower corner's"
