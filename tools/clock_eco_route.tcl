# The router moves sound wires to make way for new ones. The clock nets
# above the leaves are named first, so that they give way last, and the
# route runs without timing, so that they keep to their guides' layers.
proc clock_eco_route {} {
  detailed_route {*}$::all_args -first_nets $::clock_upper_nets -no_timing
}
