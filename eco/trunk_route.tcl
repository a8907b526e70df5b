source $::env(PROJECT_DIR)/flow/clock_net.tcl

# ECO SESSION
# The widened layout is read from its DEF. Every net keeps its wires but
# those listed in ECO_REROUTE, which lie too close to a widened segment and
# are routed again around it.
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $::env(VIEWS_DIR)/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS_DIR)/sky130_sram_*.lef] {
  read_lef $lef
}
read_def $::env(ECO_IN_DEF)
set block [ord::get_db_block]

set stream [open $::env(ECO_REROUTE)]
set reroute [split [string trim [read $stream]] \n]
close $stream

# HELD WIRES
# Every other net is held, so that the router routes only the listed nets and
# moves nothing else to make way.
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "trunk ECO: no net $name"
  }
  $net setDoNotTouch 0
  odb::dbWire_destroy [$net getWire]
}
puts "trunk ECO: [llength $reroute] nets to route again"

# ROUTING
# The flow's layers and capacity (route_setup.tcl). None of the listed nets
# is a clock net above the leaves.
set_routing_layers -signal met1-met4 -clock met4-met5
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.15
global_route
if {[info exists ::env(ECO_ROUTE_TCL)] && $::env(ECO_ROUTE_TCL) ne ""} {
  source $::env(ECO_ROUTE_TCL)
} else {
  proc trunk_eco_route {args} {
    detailed_route {*}$args
  }
}
trunk_eco_route -bottom_routing_layer met1 -top_routing_layer met5 -output_drc $::env(ECO_DRC)
set routed $::env(ECO_OUT_DEF).routed
write_def $routed

# SPLICE
# The router moves held wires too where it makes way, and rewrites the wires
# of nets with a non-default rule as it writes them (taper near pins). So
# every net whose wiring changed is taken from this session but the clock
# nets above the leaves, which are copied from the widened DEF unchanged
# with the rest of the layout. The listed nets are none of those.
proc net_blocks {file} {
  set blocks [dict create]
  set stream [open $file]
  set section ""
  set current ""
  while {[gets $stream line] >= 0} {
    if {[string match "NETS *" $line]} {
      set section nets
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {$section ne "nets"} {
      continue
    }
    if {$current eq "" && [regexp {^\s*- (\S+)} $line -> name]} {
      set current [string map {\\ ""} $name]
    }
    dict append blocks $current "$line\n"
    if {[string match "*;" [string trimright $line]]} {
      set current ""
    }
  }
  close $stream
  return $blocks
}

set before [net_blocks $::env(ECO_IN_DEF)]
set after [net_blocks $routed]
set upper [dict create]
dict for {name ends} [clock_network {clk_adc clk_ring}] {
  if {[llength $ends] == 0} {
    dict set upper $name 1
  }
}
set blocks [dict create]
set moved 0
set kept 0
dict for {name text} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $text} {
    continue
  }
  if {[dict exists $upper $name]} {
    incr kept
    continue
  }
  dict set blocks $name $text
  if {$name ni $reroute} {
    incr moved
  }
}
puts "trunk ECO: [dict size $blocks] nets take the new wiring, $moved of them moved to make way;\
  $kept clock nets above the leaves keep their wiring"
set in [open $::env(ECO_IN_DEF)]
set out [open $::env(ECO_OUT_DEF) w]
set section ""
set skipping 0
set spliced 0
while {[gets $in line] >= 0} {
  if {[string match "NETS *" $line]} {
    set section nets
  } elseif {[string match "END NETS*" $line]} {
    set section ""
  }
  if {$section eq "nets" && !$skipping && [regexp {^\s*- (\S+)} $line -> name] &&
      [dict exists $blocks [string map {\\ ""} $name]]} {
    puts -nonewline $out [dict get $blocks [string map {\\ ""} $name]]
    incr spliced
    set skipping 1
  }
  if {$skipping} {
    if {[string match "*;" [string trimright $line]]} {
      set skipping 0
    }
    continue
  }
  puts $out $line
}
close $in
close $out
if {$spliced != [dict size $blocks]} {
  error "trunk ECO: $spliced of [dict size $blocks] nets spliced"
}
file delete $routed
puts "trunk ECO: wiring of $spliced nets spliced into $::env(ECO_OUT_DEF)"
