# CLOCK GATE COPIES
# A gate that clocks hundreds of registers needs four levels of buffers
# behind it, and the tree builder delays every other branch to match. Each
# such gate is copied until no copy clocks more than gate_split_limit
# registers, and its registers are shared out among the copies by place.
set gate_split_limit 160

proc gate_centre {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}

# Splits the sink pins into count groups of nearly equal size, cutting the
# longer side of their box each time.
proc gate_split {iterms count} {
  if {$count <= 1} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [gate_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach iterm $iterms {
    lappend keyed [list [lindex [gate_centre $iterm] $axis] $iterm]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [gate_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [gate_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set block [ord::get_db_block]
set copies 0
set split_gates 0
foreach gate [$block getInsts] {
  if {![regexp {__s?dlclkp_[0-9]+$} [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set count [expr {int(ceil([llength $sinks] / double($gate_split_limit)))}]
  if {$count <= 1} {
    continue
  }
  incr split_gates
  set groups [gate_split $sinks $count]
  for {set index 1} {$index < $count} {incr index} {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$output getName]_copy$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm [lindex $groups $index] {
      $iterm disconnect
      $iterm connect $net
      lassign [gate_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set size [llength [lindex $groups $index]]
    $copy setLocation [expr {$sum_x / $size}] [expr {$sum_y / $size}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock gates: $split_gates split, $copies copies added"
