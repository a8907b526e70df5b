# DESIGN AT THE SIGN-OFF CORNERS
# Reads the final netlist, each corner's Liberty and the parasitics that
# sign-off extracted from the final layout, and the constraints of one mode
# with the clock tree built. Every missing input stops the check.
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners [dict create \
  slow [list ss_100C_1v60 $kit/sky130_fd_sc_hd__ss_100C_1v60.lib] \
  typical [list tt_025C_1v80 $kit/sky130_fd_sc_hd__tt_025C_1v80.lib] \
  fast [list ff_n40C_1v95 $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib]]
if {[info exists ::env(CORNERS)]} {
  set corners [dict filter $corners script {name value} {expr {$name in $::env(CORNERS)}}]
}
set sram_views [glob -nocomplain $::env(VIEWS_DIR)/sky130_sram_*.lib]
set inputs [concat [list $::env(FINAL_NETLIST)] $sram_views]
dict for {corner value} $corners {
  lassign $value name lib
  lappend inputs $lib $::env(SIGNOFF_OUT)/parasitics/$name.spef
}
foreach file $inputs {
  if {![file isfile $file]} {
    puts "FAIL  input missing: $file"
    exit 1
  }
}
if {[llength $sram_views] != 2} {
  puts "FAIL  expected two SRAM views in $::env(VIEWS_DIR)"
  exit 1
}

define_corners {*}[dict keys $corners]
dict for {corner value} $corners {
  lassign $value name lib
  read_liberty -corner $corner $lib
  foreach view $sram_views {
    read_liberty -corner $corner $view
  }
}
read_verilog $::env(FINAL_NETLIST)
link_design rfpm

set ::SIGNOFF_MODE $::env(MODE)
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/rfpm.sdc
dict for {corner value} $corners {
  read_spef -corner $corner $::env(SIGNOFF_OUT)/parasitics/[lindex $value 0].spef
}

# CLOCK NETWORK
# Pins from each clock port through buffers, inverters and clock gates, down
# to the register and macro clock pins. Returns a dict: clock -> {pins sinks}.
proc clock_network {} {
  set network [dict create]
  foreach clock {clk_adc clk_ring} {
    set pins {}
    set sinks {}
    set queue [list [get_nets $clock]]
    set seen [dict create]
    while {[llength $queue] > 0} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {$net eq "NULL"} {
        continue
      }
      set name [get_full_name $net]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      foreach pin [get_pins -quiet -of_objects $net] {
        lappend pins $pin
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
          continue
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|s?dlclkp)_[0-9]+$} $cell]} {
          if {[regexp {__s?dlclkp_} $cell] && [get_property $pin lib_pin_name] ne "CLK"} {
            continue
          }
          foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            lappend pins $output
            set next [get_nets -quiet -of_objects $output]
            if {[llength $next] > 0 && $next ne "NULL"} {
              lappend queue $next
            }
          }
        } elseif {[get_property $pin is_register_clock] || [regexp {^clk[01]$} [get_property $pin lib_pin_name]]} {
          lappend sinks $pin
        }
      }
    }
    dict set network $clock [list $pins $sinks]
  }
  return $network
}

proc report_line {stream text} {
  puts $text
  puts $stream $text
}
