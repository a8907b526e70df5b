read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# EDGE OF EACH PIN
# A pin belongs to the die edge that its shapes touch. North runs west to
# east, the other edges north to south, as in the pin files.
set rows [dict create north {} east {} south {} west {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set edges {}
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[llength $edges] != 1} {
    error "pin order: [$bterm getName] touches [llength $edges] die edges"
  }
  set edge [lindex $edges 0]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$edge in {north south}} {
    set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  } else {
    set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
  dict lappend rows $edge [list [$bterm getName] $layer $position]
}

# TABLES
foreach edge {north east south west} {
  set order [expr {$edge in {north south} ? "-increasing" : "-decreasing"}]
  set pins [lsort $order -real -index 2 [dict get $rows $edge]]
  if {$edge eq "south" && [llength $pins] == 0} {
    continue
  }
  set stream [open [file join $::env(PIN_DIR) pins_$edge.txt] w]
  puts $stream [format "%-5s %-16s %-5s %s" order pin layer [expr {$edge in {north south} ? "x_um" : "y_um"}]]
  set index 0
  foreach pin $pins {
    lassign $pin name layer position
    puts $stream [format "%-5d %-16s %-5s %.3f" [incr index] $name $layer $position]
  }
  close $stream
}
