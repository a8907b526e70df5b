# LIBRARIES AND LAYOUT
read_liberty $::env(CELL_LIBERTY)
foreach library $::env(MACRO_LIBERTY) {
  read_liberty $library
}
read_db $::env(DATABASE)

# PARASITICS
# The database holds the flow's estimates for the cuts, far below the kit's
# figures on via3 and via4, so each cut gets the kit's resistance, as in
# sign-off's extraction.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $::env(CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# CONSTRAINTS
# Functional mode with the built tree, from a copy of the SDC without its
# driving cells, so that no outside driver is counted into the arcs.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# BLOCK TIMING
# The worst path through each named port, rising and falling at the port.
file delete $::env(TIMING_REPORT)
foreach name $::env(TIMING_PORTS) {
  set port [get_ports $name]
  set side [expr {[get_property $port direction] eq "output" ? "to" : "from"}]
  foreach edge {rise fall} {
    report_checks -${edge}_$side $port -path_delay max -format full_clock_expanded -fields {cap slew} \
      -digits 5 >> $::env(TIMING_REPORT)
  }
}

# TIMING MODEL
write_timing_model -library_name rfpm_$::env(CORNER) -cell_name rfpm $::env(LIBERTY).raw

# HEADER
# The library's comment says what the view holds, in place of the writer's
# own comment lines.
set comment "rfpm at $::env(CORNER) with $::env(RC) RC extraction, functional mode, from constraints/rfpm.sdc\
  without its set_driving_cell lines. Setup and hold arcs include the derates of constraints/grade.tcl.\
  Clock-to-output arcs and clock tree paths carry none, and take the parent's. The early figures stand in\
  the timing groups with an sdf_cond."
set input [open $::env(LIBERTY).raw r]
set output [open $::env(LIBERTY) w]
set header 1
set commented 0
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
  puts $output $line
}
close $input
close $output
if {!$commented} {
  error "timing view: no library comment to fill in $::env(LIBERTY).raw"
}
file delete $::env(LIBERTY).raw
