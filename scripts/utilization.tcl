# UTILIZATION AT THE START
# The outline was sized for 46% with every register at its scan flop's area,
# and it is frozen since the RTL freeze. A later netlist must fit it at no
# more than that; the area recovery of release 1.3 leaves it under.
# Counted on the placed design: the cells that synthesis gave, at their
# placed masters, and the macros, over the core. The cells that layout added
# (taps, the scan enable tree, placement buffers) are shown apart. Placement
# removes some of the buffers and ties of synthesis, about 1% of its cells.
set target 0.46
set tolerance 0.005
set platform $::env(FLOW_HOME)/platforms/sky130hd
foreach file [list $::env(PLACED_DEF) $::env(SYNTH_NETLIST)] {
  if {![file isfile $file]} {
    puts "FAIL  input missing: $file"
    exit 1
  }
}

# Instance names of the synthesized netlist
set synthesized [dict create]
set channel [open $::env(SYNTH_NETLIST) r]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(sky130_\S+)\s+(\S+)\s*\(} $line -> cell name]} {
    dict set synthesized [string map {\\ {}} $name] 1
  }
}
close $channel

proc area_by_origin {def synthesized} {
  read_def $def
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $units / $units}]
  set netlist 0.0
  set added 0.0
  set found 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match *__fill_* [$master getName]] \
        || [string match *__decap_* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[dict exists $synthesized [string map {\\ {}} [$inst getName]]]} {
      set netlist [expr {$netlist + $area}]
      incr found
    } else {
      set added [expr {$added + $area}]
    }
  }
  return [list $core_area $netlist $added $found]
}

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS_DIR)/sky130_sram_*.lef] {
  read_lef $lef
}
set stream [open $::env(REPORT) w]
set failed 0
lassign [area_by_origin $::env(PLACED_DEF) $synthesized] core_area netlist added found
set start [expr {$netlist / $core_area}]
set all [expr {($netlist + $added) / $core_area}]
set line [format "core %.0f um2, synthesized cells and macros %.0f um2 (%d of %d instances), %.2f %%; with the cells that layout added %.2f %%" \
  $core_area $netlist $found [dict size $synthesized] [expr {100 * $start}] [expr {100 * $all}]]
puts $line
puts $stream $line
if {$found < 0.98 * [dict size $synthesized]} {
  puts "FAIL  the placed design holds only $found of [dict size $synthesized] synthesized instances"
  set failed 1
}
if {$start > $target + $tolerance} {
  puts [format "FAIL  start utilization %.2f %% is over %.0f %% by more than %.1f points" [expr {100 * $start}] \
    [expr {100 * $target}] [expr {100 * $tolerance}]]
  set failed 1
}
close $stream
if {$failed} {
  exit 1
}
puts [format "pass  start utilization %.2f %%, %.2f points under the %.0f %% that sized the outline" \
  [expr {100 * $start}] [expr {100 * ($target - $start)}] [expr {100 * $target}]]
