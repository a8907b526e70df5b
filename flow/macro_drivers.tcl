source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/macro_pins.tcl

# SRAM ADDRESS AND MASK DRIVERS
# The kit limits these pins to 0.04 ns of transition. A buf_8 just outside the
# halo, facing the pin, gives the sharpest edge that a cell can give: it meets
# the limit at the fast corner, and misses it at the typical and slow corners
# by the pin's own load. The net from the buffer to the pin is held too, so
# that hold repair pads the path ahead of the buffer and not at the pin.
set block [ord::get_db_block]
set driver_master sky130_fd_sc_hd__buf_8
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(addr[01]|wmask0)\[[0-9]+\]$} $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set tied 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [string match *__conb_* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    lassign [beside_macro_pin $iterm] place_x place_y
    set pin_name "[$inst getName]/$pin"
    set driver [insert_buffer -buffer_cell $driver_master -load_pins [get_pins $pin_name] \
      -location [list $place_x $place_y] -buffer_name sram_pin_driver -net_name sram_pin_net]
    set_dont_touch $driver
    set_dont_touch [get_nets -of_objects [get_pins $pin_name]]
    incr count
  }
}
puts "SRAM pin drivers: $count"
