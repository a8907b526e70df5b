# STRICT QUERIES
# Every object query in the constraints must match something, so a name that
# the netlist lost stops the flow instead of dropping its constraint. Queries
# with -quiet may come back empty.
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::strict_$command
  proc $command {args} [format {
    set objects [::strict_%1$s {*}$args]
    if {[llength $objects] == 0 && "-quiet" ni $args} {
      lappend ::empty_queries "%1$s $args"
    }
    return $objects
  } $command]
}

source $::env(FLOW_SDC)

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename ::strict_$command $command
}
if {[llength $::empty_queries] > 0} {
  foreach query $::empty_queries {
    puts "  matches nothing: $query"
  }
  error "constraints: [llength $::empty_queries] queries match nothing"
}
