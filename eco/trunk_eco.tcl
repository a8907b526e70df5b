# TRUNK ECO ROUNDS
# Each round chooses the segments to widen in passes, each pass ending with
# the router's rule check; routes the nets in the way again; checks the
# finished layout; and times it as sign-off does. An end that falls short
# of hold keeps the clock nets on its paths as the flow routed them in the
# next round. Logs and reports go to ECO_DIR.
set dir $::env(ECO_DIR)
set router [list $::env(OPENROAD_EXE) -exit -no_init -threads $::env(ECO_THREADS)]
set timer [list $::env(OPENROAD_OPEN) -exit -no_init -threads $::env(ECO_THREADS)]
set scripts $::env(PROJECT_DIR)/eco

proc session {tool script log env} {
  global dir
  foreach {name value} $env {
    set ::env($name) $value
  }
  set failed [catch {exec {*}$tool $script > $dir/$log 2>@1}]
  foreach {name value} $env {
    unset ::env($name)
  }
  set stream [open $dir/$log]
  set lines [regexp -all -inline -line {^trunk ECO: .*$} [read $stream]]
  close $stream
  puts [join $lines \n]
  if {$failed} {
    error "trunk ECO: $script failed, see $dir/$log"
  }
  return $lines
}

foreach file {exclude.txt keep.txt} {
  close [open $dir/$file w]
}
set done 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  puts "trunk ECO: round $round"
  set clean 0
  for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
    session $router $scripts/trunk_widen.tcl widen_${round}_$pass.log [list ECO_IN_DEF $::env(ECO_START_DEF) \
      ECO_OUT_DEF $dir/widened.def ECO_REPORT $dir/pieces.rpt ECO_REROUTE $dir/reroute.txt \
      ECO_EXCLUDE $dir/exclude.txt ECO_KEEP $dir/keep.txt]
    set lines [session $router $scripts/trunk_check.tcl widen_check_${round}_$pass.log [list \
      ECO_IN_DEF $dir/widened.def ECO_DRC $dir/widen_drc_${round}_$pass.rpt ECO_EXCLUDE $dir/exclude.txt]]
    if {[lsearch -glob $lines "trunk ECO: 0 places within one net"] >= 0} {
      set clean 1
      break
    }
  }
  if {!$clean} {
    error "trunk ECO: faults within one net left after $::env(ECO_PASSES) passes"
  }
  session $router $scripts/trunk_route.tcl route_$round.log [list ECO_IN_DEF $dir/widened.def \
    ECO_OUT_DEF $dir/spliced.def ECO_REROUTE $dir/reroute.txt ECO_DRC $dir/route_drc_$round.rpt]
  session $router $scripts/trunk_check.tcl check_$round.log [list ECO_IN_DEF $dir/spliced.def \
    ECO_DRC $dir/check_drc_$round.rpt ECO_OUT_DB $dir/6_final.odb ECO_OUT_DEF $dir/6_final.def]
  set lines [session $timer $scripts/trunk_timing.tcl timing_$round.log [list ECO_IN_DEF $dir/6_final.def \
    ECO_TIMING_REPORT $dir/timing_$round.rpt ECO_KEEP $dir/keep.txt]]
  if {[lsearch -regexp $lines {, 0 ends under the hold margin}] >= 0} {
    set done 1
    break
  }
}
if {!$done} {
  file delete $dir/6_final.def $dir/6_final.odb
  error "trunk ECO: ends short of hold left after $::env(ECO_ROUNDS) rounds"
}
