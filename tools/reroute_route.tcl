# The reroute stage routes the clock nets that it freed first, so that the
# held wires make way for them and not the reverse, and without timing, so
# that they keep to their guides' layers. Antennas wait for its own step.
proc trunk_reroute_route {} {
  detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -first_nets $::clock_upper_nets -no_timing -skip_antennas
}

# Signal nets that the router moved keep their cells: their antenna
# violations are cured with metal bridges alone.
proc trunk_reroute_cure {} {
  detailed_route -or_seed 1 -droute_end_iter 64 -verbose 1 -no_timing -bridge_antennas
}
