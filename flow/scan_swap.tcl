source $::env(FLOW_DIR)/plan.tcl

# SCAN FLOP SWAP
# Each flop is rebuilt as its scan twin under the same name and nets. SCE
# goes to scan_en and SCD to the flop's own output until the chains are
# stitched after the first placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]
set unscanned [dict create]
set counter 0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set twin [plan_scan_twin $master_name]
  if {$twin eq ""} {
    if {[regexp {__(dl[xr][a-z]*|e?df[a-z]+)_[0-9]+$} $master_name]} {
      dict incr unscanned $master_name
    }
    continue
  }

  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin scan_swap_[incr counter]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  set output [$scan_flop findITerm Q]
  if {$output eq "NULL"} {
    set output [$scan_flop findITerm Q_N]
  }
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_scan_q]
  }
  [$scan_flop findITerm SCD] connect [$output getNet]
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  dict incr swapped "$master_name [$twin getName]"
}

set report [open $::env(REPORTS_DIR)/2_scan_swap.rpt w]
dict for {pair count} $swapped {
  puts $report [format "%-34s -> %-34s %6d" {*}$pair $count]
}
dict for {master_name count} $unscanned {
  puts $report [format "%-34s no scan twin                        %6d" $master_name $count]
}
close $report
puts "scan swap: [dict size $swapped] flop types swapped, [dict size $unscanned] sequential types without a twin"

foreach master_name [dict keys $unscanned] {
  if {[regexp {__e?df} $master_name]} {
    error "scan swap: flop $master_name has no scan twin"
  }
}
