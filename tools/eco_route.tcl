# The trunk ECO routes only the nets that it freed, without timing, so that
# no repeater is put on them, and cures antennas with metal alone, so that
# the netlist stays as it is.
proc trunk_eco_route {args} {
  detailed_route {*}$args -no_timing -bridge_antennas -or_seed 1
}

# The router's own rule check on the finished layout, which routes nothing
proc trunk_eco_check {drc_file} {
  detailed_route -check_only -bottom_routing_layer met1 -top_routing_layer met5 -output_drc $drc_file
}

# Each violation of the rule check's report as {type nets {x0 y0 x1 y1}},
# nets being the names after net: in its sources and the box in microns
proc trunk_eco_violations {drc_file} {
  set violations {}
  set stream [open $drc_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\)} $line -> x0 y0 x1 y1]} {
      lappend violations [list $type $nets [list $x0 $y0 $x1 $y1]]
    }
  }
  close $stream
  return $violations
}
