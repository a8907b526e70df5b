# LAYOUT AND PARASITICS
# The ECO's layout is extracted as sign-off extracts it: the kit's rules,
# with the kit's cut resistances, at the slow corner for setup and the
# clock's arrivals and at the fast one for hold (as flow/clock_measure.tcl).
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $::env(VIEWS_DIR)/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS_DIR)/sky130_sram_*.lef] {
  read_lef $lef
}
define_corners slow fast
foreach {corner lib} [list slow $kit/sky130_fd_sc_hd__ss_100C_1v60.lib fast $kit/sky130_fd_sc_hd__ff_n40C_1v95.lib] {
  read_liberty -corner $corner $lib
  foreach view [glob $::env(VIEWS_DIR)/sky130_sram_*.lib] {
    read_liberty -corner $corner $view
  }
}
read_def $::env(ECO_IN_DEF)
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set spef $::env(ECO_TIMING_REPORT).spef
foreach {corner model} {slow max fast min} {
  define_process_corner -ext_model_index 0 $model
  extract_parasitics -ext_model_file $rules.$model.calibre
  write_spef $spef.$model
}
read_spef -corner slow $spef.max
read_spef -corner fast $spef.min
file delete $spef.max $spef.min

# Both modes at once: the constraints leave scan_en and test_mode free
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/rfpm.sdc

# HOLD
# Every end short of the margin at the fast corner names the clock nets on
# the paths to its launching and capturing registers. The next round of the
# ECO leaves those nets as the flow routed them: none of their segments is
# widened, and none is routed again for a segment of another net.
set block [ord::get_db_block]
proc clock_nets_of {inst} {
  set nets {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    lappend nets [$net getName]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $nets
}

set margin $::env(ECO_HOLD_MARGIN)
set stream [open $::env(ECO_TIMING_REPORT) w]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $stream [format "worst setup slack %.4f ns (slow), worst hold slack %.4f ns (fast), margin %.3f ns" $setup $hold $margin]
set keep {}
set short 0
foreach end [find_timing_paths -path_delay min -corner fast -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
  set slack [get_property $end slack]
  set pins [list [get_property $end startpoint] [get_property $end endpoint]]
  incr short
  set nets {}
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm CLK] ne "NULL"} {
      lappend nets {*}[clock_nets_of $inst]
    }
  }
  lappend keep {*}$nets
  puts $stream [format "hold %.4f ns  %s -> %s  nets: %s" $slack [get_full_name [lindex $pins 0]] \
    [get_full_name [lindex $pins 1]] [join [lsort -unique $nets] " "]]
}
close $stream
set stream [open $::env(ECO_KEEP) a]
foreach name [lsort -unique $keep] {
  puts $stream $name
}
close $stream
puts "trunk ECO: worst setup [format %.4f $setup] ns, worst hold [format %.4f $hold] ns, $short ends under the hold margin of $margin ns"
