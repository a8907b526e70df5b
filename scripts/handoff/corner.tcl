# LIBRARIES AND LAYOUT
read_liberty $::env(CELL_LIBERTY)
foreach library $::env(MACRO_LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)

# PARASITICS
# The corner's SPEF, extracted from the final DEF in a session of its own.
# Every net with a load must take its parasitics from it, so that a SPEF of
# another layout stops the view. Only the drivers of open nets (clock
# buffers without a load, unused macro outputs) are left without.
read_spef $::env(SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} {
    continue
  }
  set driver [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
  if {[llength $driver] != 1} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {[llength $net] == 1 && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  error "parasitics: [llength $unannotated] nets with a load have none in $::env(SPEF), such as [lrange $unannotated 0 4]"
}

# CONSTRAINTS
# Functional mode with the built tree, from a copy of the SDC without its
# driving cells, so that no outside driver is counted into the arcs.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# BLOCK TIMING
# The worst path through each named port, rising and falling at the port,
# late and early.
file delete $::env(TIMING_REPORT)
foreach name $::env(TIMING_PORTS) {
  set port [get_ports $name]
  set side [expr {[get_property $port direction] eq "output" ? "to" : "from"}]
  foreach delay {max min} {
    foreach edge {rise fall} {
      report_checks -${edge}_$side $port -path_delay $delay -format full_clock_expanded -fields {cap slew} \
        -digits 5 >> $::env(TIMING_REPORT)
    }
  }
}

# TIMING MODEL
write_timing_model -library_name rfpm_$::env(CORNER) -cell_name rfpm $::env(LIBERTY).raw

# OUTPUT ARRIVALS
# Returns {port clock edge transition} -> {early late} for every output port,
# in the session's time unit.
proc output_arrivals {} {
  set arrivals [dict create]
  foreach port [all_outputs] {
    set name [get_full_name $port]
    with_output_to_variable text [list report_arrival -digits 6 $port]
    foreach {match clock mark rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      dict set arrivals [list $name $clock $edge rise] [list $rise_early $rise_late]
      dict set arrivals [list $name $clock $edge fall] [list $fall_early $fall_late]
    }
  }
  return $arrivals
}

# The model leaves the derates out of its clock-to-output arcs, though its
# setup and hold arcs carry them. Each such arc is scaled afterwards by the
# ratio of the port's arrival with the derates to that without, taken here
# at this corner: late tables by the late ratio, early ones by the early.
set derated [output_arrivals]
unset_timing_derate
set plain [output_arrivals]
set ratios [dict create]
dict for {key times} $derated {
  foreach side {early late} derated_time $times plain_time [dict get $plain $key] {
    if {![string is double -strict $derated_time] || ![string is double -strict $plain_time] || $plain_time <= 0} {
      continue
    }
    dict set ratios [list {*}$key $side] [expr {$derated_time / $plain_time}]
  }
}

# LIBERTY
# The library's comment says what the view holds, in place of the writer's
# own comment lines. In a timing group the tables follow related_pin,
# timing_type and sdf_cond, and the early figures stand in the groups with
# an sdf_cond.
set comment "rfpm at $::env(CORNER) with $::env(RC) RC extraction, functional mode, from constraints/rfpm.sdc\
  without its set_driving_cell lines. Setup, hold and clock-to-output arcs carry the derates of\
  constraints/grade.tcl: late figures the late derates and early figures the early one. The early\
  clock-to-output figures stand in the timing groups with an sdf_cond. The clock tree paths give the\
  earliest and latest register arrival without derates."
set input [open $::env(LIBERTY).raw r]
set output [open $::env(LIBERTY) w]
set header 1
set commented 0
set outputs [lmap port [all_outputs] {get_full_name $port}]
set pin ""
set scale ""
set scaled 0
while {[gets $input line] >= 0} {
  if {$header && [regexp {^\s*/\*.*\*/\s*$} $line]} {
    continue
  }
  if {$header && [regexp {^(\s*)comment\s*:} $line -> indent]} {
    set line "${indent}comment : \"$comment\";"
    set commented 1
  }
  if {[regexp {^\s*cell\s*\(} $line]} {
    set header 0
  }
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
  } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
    set related ""
    set type ""
    set side late
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
  } elseif {[regexp {^\s*sdf_cond\s*:} $line]} {
    set side early
  } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> transition] && $pin in $outputs
            && $type in {rising_edge falling_edge}} {
    set key [list $pin $related [expr {$type eq "rising_edge" ? "rise" : "fall"}] $transition $side]
    if {![dict exists $ratios $key]} {
      error "timing view: no arrival at $pin from $related for its $type cell_$transition arc"
    }
    set scale [dict get $ratios $key]
    incr scaled
  } elseif {$scale ne "" && [regexp {^\s*\}} $line]} {
    set scale ""
  } elseif {$scale ne "" && [regexp {^(\s*(?:values\s*\(\s*)?")([^"]*)(".*)$} $line -> before numbers after]} {
    set values [lmap value [split $numbers ,] {format %.5f [expr {$value * $scale}]}]
    set line "$before[join $values ,]$after"
  }
  puts $output $line
}
close $input
close $output
if {!$commented} {
  error "timing view: no library comment to fill in $::env(LIBERTY).raw"
}
if {$scaled == 0} {
  error "timing view: no clock-to-output table found to carry the derates"
}
file delete $::env(LIBERTY).raw

# RATIOS
puts "clock-to-output arcs: $scaled tables scaled"
dict for {key ratio} $ratios {
  puts [format "%-18s %-9s %-4s %-4s %-5s %.4f" {*}$key $ratio]
}
