read_db $::env(DATABASE)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_scan_flop {master} {
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

# Cells that pass the shifted bit on, such as hold buffers on a scan path
set passing {__(buf|clkbuf|bufbuf|inv|clkinv|bufinv|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]]} {
    incr scan_flops
  }
}

# TRACE
# Each chain is followed back from scan_out through its flops' SCD pins to
# scan_in, so the walk meets exactly one driver on every net.
set chains {}
set seen [dict create]
for {set chain 0} {[set port [$block findBTerm "scan_out\[$chain\]"]] ne "NULL"} {incr chain} {
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [$port getNet]
  set order {}
  while {$net ne $start} {
    set iterm [driver_of $net]
    if {$iterm eq "NULL"} {
      error "scan chains: [$net getName] on chain $chain has no driver"
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_scan_flop $master]} {
      if {[dict exists $seen [$inst getName]]} {
        error "scan chains: [$inst getName] is met twice"
      }
      dict set seen [$inst getName] $chain
      lappend order [$inst getName]
      set net [[$inst findITerm SCD] getNet]
    } elseif {[regexp $passing [$master getName]]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan chains: chain $chain runs into [$inst getName] ([$master getName])"
    }
    if {$net eq "NULL"} {
      error "scan chains: chain $chain is open at [$inst getName]"
    }
  }
  lappend chains [lreverse $order]
}
if {[llength $chains] == 0} {
  error "scan chains: no scan_out port"
}
if {[dict size $seen] != $scan_flops} {
  error "scan chains: [expr {$scan_flops - [dict size $seen]}] of $scan_flops scan flops are on no chain"
}

# TABLE
# Position 1 is the flop next to scan_in.
set stream [open $::env(SCAN_TABLE) w]
puts $stream [format "%-5s %-8s %s" chain position flop]
set chain 0
foreach order $chains {
  set position 0
  foreach flop $order {
    puts $stream [format "%-5d %-8d %s" $chain [incr position] [string map {\\ {}} $flop]]
  }
  incr chain
}
close $stream
