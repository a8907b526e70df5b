source $::env(FLOW_DIR)/clock_net.tcl

# CLOCK NETS ABOVE THE LEAVES
# The layer range of set_routing_layers -clock does not bind these nets in
# the router used here, so they are listed in ::clock_upper_nets and handed
# to the script that the tool settings name in CLOCK_LAYERS_TCL, which holds
# them to met4 and met5. Without that script they route as signals, and the
# trunk report fails.
set ::clock_upper_nets {}
dict for {name ends} [clock_network {clk_adc clk_ring}] {
  if {[llength $ends] == 0} {
    lappend ::clock_upper_nets $name
  }
}
if {[info exists ::env(CLOCK_LAYERS_TCL)] && $::env(CLOCK_LAYERS_TCL) ne ""} {
  source $::env(CLOCK_LAYERS_TCL)
  puts "clock layers: [llength $::clock_upper_nets] nets above the leaves held to met4 and met5"
} else {
  puts "clock layers: no CLOCK_LAYERS_TCL, so [llength $::clock_upper_nets] nets above the leaves route as signals"
}
