# The router takes set_routing_layers -clock only for nets that reach no
# register, so each clock net above the leaves gets its layers by name.
set_net_routing -layers met4-met5 [get_nets $::clock_upper_nets]
