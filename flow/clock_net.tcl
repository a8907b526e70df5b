# CLOCK NETWORK
# Walks each clock from its port through buffers, inverters and clock gates.
# Returns a dict: net name -> list of sink pins that end the walk (register
# and macro clock pins). A net with no such sink lies above the leaf
# buffers.
proc clock_net_passes {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} [$master getName]]} {
    return [expr {$pin eq "A"}]
  }
  if {[regexp {__s?dlclkp_[0-9]+$} [$master getName]]} {
    return [expr {$pin eq "CLK"}]
  }
  return 0
}

proc clock_net_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_network {ports} {
  set block [ord::get_db_block]
  set network [dict create]
  set queue {}
  foreach port $ports {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if {[dict exists $network $name]} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      # An antenna diode on a clock net ends nothing, so the net stays
      # above the leaves if it drives no register.
      if {[regexp {__diode_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      if {[clock_net_passes $iterm]} {
        set next [clock_net_output [$iterm getInst]]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } else {
        lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    dict set network $name $ends
  }
  return $network
}

# SIGNAL NET DIODES
# Diodes stay on the clock nets only. A signal net over an antenna ratio is
# mended by the router's cure with metal bridges instead, which adds no
# load to the net.
proc remove_signal_diodes {label} {
  set block [ord::get_db_block]
  set clock_nets [clock_network {clk_adc clk_ring}]
  set removed 0
  set kept 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::plan(antenna_cell)} {
      continue
    }
    set iterm [$inst findITerm DIODE]
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
      incr kept
      continue
    }
    $iterm disconnect
    odb::dbInst_destroy $inst
    incr removed
  }
  puts "antenna diodes: $label, $removed removed from signal nets, $kept kept on clock nets"
}
