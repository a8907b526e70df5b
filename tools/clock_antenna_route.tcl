# laypnr cures antenna violations at the end of detailed_route, and on a
# clock net above the leaves the cure can route the whole net again on met1
# to met3 (ANT-9404), away from the layers that set_net_routing gives it.
# The flow's main route therefore runs with -skip_antennas
# (DETAILED_ROUTE_ARGS in tools.mk), the violations get diodes first
# (repair_antennas -diode_only, which places each beside its pin), those on
# signal nets are removed again, the clock nets' last ones get diodes from
# flow/clock_antennas.tcl, and the cure runs last for the signal nets.

proc antenna_diode_repair {cell} {
  repair_antennas $cell -diode_only
  remove_signal_diodes detailed_route
  detailed_route {*}$::all_args
}

# Routes the nets whose wires the clock antenna step destroyed, still
# without the cure
proc clock_antenna_route {} {
  detailed_route {*}$::all_args
}

proc antenna_cure_route {} {
  detailed_route {*}[lsearch -all -inline -not -exact $::all_args -skip_antennas]
}
