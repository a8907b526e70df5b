source [file join [file dirname [info script]] views.tcl]

lassign $argv netlist power_netlist lef
set liberty_files [lrange $argv 3 end]
if {[llength $liberty_files] == 0} {
  puts stderr "usage: tclsh check_ports.tcl NETLIST POWER_NETLIST LEF LIBERTY..."
  exit 2
}

set failures 0
proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}

# Compares two dicts of port -> direction and reports every difference.
proc compare_ports {view view_ports netlist_ports} {
  set count 0
  dict for {port direction} $netlist_ports {
    if {![dict exists $view_ports $port]} {
      fail "$view: no pin $port"
      incr count
    } elseif {[dict get $view_ports $port] ne $direction} {
      fail "$view: $port is [dict get $view_ports $port], the netlist has $direction"
      incr count
    }
  }
  dict for {port direction} $view_ports {
    if {![dict exists $netlist_ports $port]} {
      fail "$view: pin $port is no port of the netlist"
      incr count
    }
  }
  if {$count == 0} {
    puts "pass  $view: [dict size $view_ports] pins, as the netlist's ports"
  }
}

if {[catch {
  # NETLIST PORTS
  # The supplies are the ports that only the netlist with supply pins has.
  set signals [dict create {*}[netlist_ports $netlist]]
  set all_ports [dict create {*}[netlist_ports $power_netlist]]
  set supplies [dict filter $all_ports script {port direction} {expr {![dict exists $signals $port]}}]
  dict for {port direction} $signals {
    if {![dict exists $all_ports $port]} {
      fail "$power_netlist: no port $port, which $netlist has"
    }
  }
  if {[dict size $supplies] == 0} {
    fail "$power_netlist: no supply ports"
  }

  # LEF
  set lef_ports [dict create]
  dict for {pin data} [dict get [lef_macro $lef] pins] {
    dict set lef_ports $pin [string tolower [dict get $data direction]]
  }
  compare_ports $lef $lef_ports $all_ports

  # LIBERTY
  # Signal pins against the netlist without supplies, pg_pins against the
  # supplies.
  foreach liberty $liberty_files {
    set library [liberty_library [liberty_tree $liberty]]
    set cell [liberty_cell $library rfpm]
    set liberty_ports [dict create]
    foreach bus [liberty_groups $cell bus] {
      set bus_direction [liberty_value $bus direction]
      foreach pin [liberty_groups $bus pin] {
        foreach name [lindex $pin 2] {
          dict set liberty_ports $name [liberty_value $pin direction $bus_direction]
        }
      }
    }
    foreach pin [liberty_groups $cell pin] {
      foreach name [lindex $pin 2] {
        dict set liberty_ports $name [liberty_value $pin direction]
      }
    }
    compare_ports $liberty $liberty_ports $signals
    set power_pins [lsort [lmap pin [liberty_groups $cell pg_pin] {lindex $pin 2 0}]]
    if {$power_pins ne [lsort [dict keys $supplies]]} {
      fail "$liberty: pg_pins [join $power_pins {, }], the netlist's supplies are [join [dict keys $supplies] {, }]"
    }
  }
} message]} {
  fail "could not run: $message"
}

if {$failures > 0} {
  puts "FAIL  port check: $failures faults"
  exit 1
}
puts "pass  port check: LEF and [llength $liberty_files] Liberty views match the netlist's ports"
