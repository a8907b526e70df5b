set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
set ::env(FLOW_DIR) $flow_dir
source $flow_dir/plan.tcl

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $::env(VIEWS_DIR)/sky130_sram_*.lef] {
  read_lef $lef
}
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$::env(FLOW_RESULTS)/3_3_place_gp.def"}]
read_def $def_file

set block [ord::get_db_block]
set failures 0

proc report {name ok detail} {
  global failures
  if {$ok} {
    puts [format "pass  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

proc box_um {box} {
  return [list [plan_um [$box xMin]] [plan_um [$box yMin]] [plan_um [$box xMax]] [plan_um [$box yMax]]]
}

lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set tolerance 0.01

# OUTLINE
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set aspect [expr {$die_width / $die_height}]
report "outline 3:2, long edge north" [expr {abs($aspect - 1.5) <= 0.01}] \
  [format "die %.2f x %.2f um, %.4f" $die_width $die_height $aspect]

set row_width 0.0
foreach row {upper_row lower_row} {
  set master [[plan_find_macro [lindex $::plan($row) 0]] getMaster]
  set count [llength $::plan($row)]
  set row_width [expr {max($row_width, $count * [plan_um [$master getWidth]] + ($count + 1) * $::plan(channel))}]
}
set core_width [expr {$core_x1 - $core_x0}]
report "core holds the widest row" [expr {$core_width >= $row_width - $tolerance}] \
  [format "core %.2f um, row %.2f um" $core_width $row_width]

set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [plan_um [$master getWidth]] * [plan_um [$master getHeight]]}]
}
set utilization [expr {$area / ($core_width * ($core_y1 - $core_y0))}]
set row_bound [expr {$core_width <= $row_width + 0.5}]
set low [expr {$row_bound ? 0.0 : $::plan(utilization) - 0.02}]
report "utilization" [expr {$utilization >= $low && $utilization <= $::plan(utilization) + 0.06}] \
  [format "%.1f %% of the core, target %.0f %%%s" [expr {100 * $utilization}] \
    [expr {100 * $::plan(utilization)}] [expr {$row_bound ? ", outline set by the macro row" : ""}]]

# MACROS
set macro_boxes {}
foreach row {upper_row lower_row} {
  set previous ""
  set bottoms {}
  foreach wrapper $::plan($row) {
    set inst [plan_find_macro $wrapper]
    set name [$inst getName]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    lappend macro_boxes [list $x0 $y0 $x1 $y1]
    lappend bottoms $y0

    # port 0 faces north when its pins lie above the macro's middle
    set north {}
    set south {}
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      lassign [box_um [$iterm getBBox]] px0 py0 px1 py1
      if {[regexp {^(din0|addr0|wmask0|dout0)} $pin]} {
        lappend north [expr {($py0 + $py1) / 2.0}]
      } elseif {[regexp {^(addr1|dout1)} $pin]} {
        lappend south [expr {($py0 + $py1) / 2.0}]
      }
    }
    set middle [expr {($y0 + $y1) / 2.0}]
    set north_mean [expr {[tcl::mathop::+ {*}$north] / [llength $north]}]
    set south_mean [expr {[tcl::mathop::+ {*}$south] / [llength $south]}]
    report "orientation $wrapper" [expr {[$inst getOrient] eq "MX" && $north_mean > $middle && $south_mean < $middle}] \
      [format "%s, port 0 at %+.0f um, port 1 at %+.0f um from the middle" [$inst getOrient] \
        [expr {$north_mean - $middle}] [expr {$south_mean - $middle}]]

    set top_offset [expr {fmod($y1 - $::plan(sram_top_offset), $::plan(sram_grid))}]
    set on_grid [expr {$top_offset < $tolerance || $::plan(sram_grid) - $top_offset < $tolerance}]
    set gap [expr {$previous eq "" ? $x0 - $core_x0 : $x0 - $previous}]
    report "place $wrapper" [expr {$on_grid && $gap >= $::plan(channel) - $tolerance}] \
      [format "(%.2f, %.2f), top edge %.2f, %.2f um from the west neighbour" $x0 $y0 $y1 $gap]
    set previous $x1
  }
  report "channel east of $row" [expr {$core_x1 - $previous >= $::plan(channel) - $tolerance}] \
    [format "%.2f um" [expr {$core_x1 - $previous}]]
  report "$row level" [expr {[tcl::mathfunc::max {*}$bottoms] - [tcl::mathfunc::min {*}$bottoms] < $tolerance}] \
    [format "bottom at %.2f um" [lindex $bottoms 0]]
}
set upper_bottom [lindex [lindex $macro_boxes 0] 1]
set upper_top [lindex [lindex $macro_boxes 0] 3]
set lower_bottom [lindex [lindex $macro_boxes end] 1]
set lower_top [lindex [lindex $macro_boxes end] 3]
report "channels to the core edge" \
  [expr {$lower_bottom - $core_y0 >= $::plan(channel) - $tolerance && $core_y1 - $upper_top >= $::plan(channel)}] \
  [format "south %.2f um, north %.2f um" [expr {$lower_bottom - $core_y0}] [expr {$core_y1 - $upper_top}]]
report "datapath band" [expr {$upper_bottom - $lower_top >= 2 * $::plan(channel)}] \
  [format "%.2f um between the rows" [expr {$upper_bottom - $lower_top}]]

# KEEP-OUTS
# A hard blockage covers each macro and its halo, and the rows stop short of
# it. Global placement ends at 10 % density overflow, so some cells may still
# stand over a keep-out; the detailed placer can only put them in rows.
set halo $::plan(halo)
set hard_missing 0
foreach box $macro_boxes {
  lassign $box mx0 my0 mx1 my1
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
    if {![$blockage isSoft] && $bx0 <= $mx0 - $halo + $tolerance && $by0 <= $my0 - $halo + $tolerance &&
        $bx1 >= $mx1 + $halo - $tolerance && $by1 >= $my1 + $halo - $tolerance} {
      set covered 1
    }
  }
  if {!$covered} {
    incr hard_missing
  }
}
report "halo blockages" [expr {$hard_missing == 0}] "[llength $macro_boxes] macros, $hard_missing without a hard blockage over the halo"

set intruders {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {BLOCK CORE_WELLTAP}} {
    continue
  }
  incr cells
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2.0}]
  set y [expr {($y0 + $y1) / 2.0}]
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x > $mx0 - $halo && $x < $mx1 + $halo && $y > $my0 - $halo && $y < $my1 + $halo} {
      lappend intruders [$inst getName]
    }
  }
}
report "cells over keep-outs" [expr {[llength $intruders] <= 0.10 * $cells}] \
  [format "%d of %d cells (%.1f %%) before legalization" [llength $intruders] $cells \
    [expr {100.0 * [llength $intruders] / $cells}]]

set rows_in_halo 0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    if {$x0 < $mx1 + $halo - $tolerance && $x1 > $mx0 - $halo + $tolerance &&
        $y0 < $my1 + $halo - $tolerance && $y1 > $my0 - $halo + $tolerance} {
      incr rows_in_halo
    }
  }
}
report "rows out of the halos" [expr {$rows_in_halo == 0}] "$rows_in_halo rows"

# TAPS
# Every row piece has a tap. A cell's two wells are shared with the rows
# above and below, so a site counts as tapped through its own row and the
# neighbour on each side, and must be within 15 um of a tap for both wells.
proc taps_between {taps y x0 x1} {
  set xs {}
  if {[dict exists $taps [format %.3f $y]]} {
    foreach x [dict get $taps [format %.3f $y]] {
      if {$x >= $x0 && $x <= $x1} {
        lappend xs $x
      }
    }
  }
  return $xs
}

proc farthest_from_tap {xs x0 x1} {
  set xs [lsort -real $xs]
  set distance [expr {max([lindex $xs 0] - $x0, $x1 - [lindex $xs end])}]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set distance [expr {max($distance, ($right - $left) / 2.0)}]
  }
  return $distance
}

set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict lappend taps [format %.3f $y0] [expr {($x0 + $x1) / 2.0}]
  }
}
set untapped 0
set farthest 0.0
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] x0 y0 x1 y1
  set own [taps_between $taps $y0 $x0 $x1]
  if {[llength $own] == 0} {
    incr untapped
    continue
  }
  foreach neighbour [list [expr {2 * $y0 - $y1}] $y1] {
    set distance [farthest_from_tap [concat $own [taps_between $taps $neighbour $x0 $x1]] $x0 $x1]
    set farthest [expr {max($farthest, $distance)}]
  }
}
report "taps on every row" [expr {$untapped == 0 && $farthest <= 15.0}] \
  [format "%d rows, %d without a tap, farthest site %.1f um from a tap" \
    [llength [$block getRows]] $untapped $farthest]

set uncovered 0
foreach channel [plan_channel_blockages] {
  lassign $channel cx0 cy0 cx1 cy1
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
    if {[$blockage isSoft] && $bx0 <= $cx0 + $tolerance && $by0 <= $cy0 + $tolerance &&
        $bx1 >= $cx1 - $tolerance && $by1 >= $cy1 - $tolerance} {
      set covered 1
    }
  }
  if {!$covered} {
    incr uncovered
  }
}
report "channel blockages" [expr {$uncovered == 0}] \
  "[llength [plan_channel_blockages]] channels, $uncovered without a soft blockage"

# PINS
# The pin files give each port's edge and its order along the edge.
proc read_pin_order {file_name} {
  set pins {}
  set stream [open $::env(FLOW_DIR)/pins/$file_name]
  foreach line [split [read $stream] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 1} {
      lappend pins [lindex $words 0]
    }
    foreach bit [lrange $words 1 end] {
      lappend pins "[lindex $words 0]\[$bit\]"
    }
  }
  close $stream
  return $pins
}
set expected [dict create]
dict set expected north [concat [read_pin_order adc_bank.txt] [read_pin_order sequencer.txt]]
dict set expected east [read_pin_order east.txt]
dict set expected west [read_pin_order west.txt]
dict set expected south {}

set placed [dict create north {} east {} west {} south {}]
set layer_faults {}
set listed 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {met2 met3 met4}} {
        lappend layer_faults "[$bterm getName] on $layer"
      }
      lassign [box_um $box] x0 y0 x1 y1
      if {abs($y1 - $die_y1) < $tolerance} {
        set edge north
        set position $x0
      } elseif {abs($y0 - $die_y0) < $tolerance} {
        set edge south
        set position $x0
      } elseif {abs($x1 - $die_x1) < $tolerance} {
        set edge east
        set position [expr {-$y0}]
      } else {
        set edge west
        set position [expr {-$y0}]
      }
    }
  }
  dict lappend placed $edge [list $position [$bterm getName]]
}
foreach edge {north east west south} {
  set order [lmap item [lsort -real -index 0 [dict get $placed $edge]] {lindex $item 1}]
  report "pins $edge" [expr {$order eq [dict get $expected $edge]}] \
    [format "%d pins, %d in the pin files" [llength $order] [llength [dict get $expected $edge]]]
}
report "pin layers met2 to met4" [expr {[llength $layer_faults] == 0}] [lrange $layer_faults 0 4]

# ROUTING LAYERS
set stream [open $::env(FLOW_DIR)/config.mk]
set config [read $stream]
close $stream
set min_layer ""
set max_layer ""
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $config -> min_layer
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer
report "signal layers" [expr {$min_layer eq "met1" && $max_layer eq "met4"}] "$min_layer to $max_layer"

set wired {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    lappend wired [$net getName]
  }
}
report "no signal wires yet" [expr {[llength $wired] == 0}] "[llength $wired] routed signal nets"

# TRUNK TRACKS
set trunk [plan_trunk]
set blocked 0
foreach {layer boxes} [list met4 [dict get $trunk lanes] met5 [dict get $trunk corridors]] {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
            continue
          }
          lassign [box_um $shape] sx0 sy0 sx1 sy1
          if {$sx0 < $x1 && $x0 < $sx1 && $sy0 < $y1 && $y0 < $sy1} {
            incr blocked
          }
        }
      }
    }
  }
}
report "trunk tracks free of straps" [expr {$blocked == 0}] \
  "[llength [dict get $trunk lanes]] met4 lanes, [llength [dict get $trunk corridors]] met5 corridors, $blocked straps in them"

# SCAN CHAINS
# Buffers and inverters of the kit, with their one output
proc is_repeater {inst} {
  return [regexp {__(buf|bufbuf|bufinv|clkbuf|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s|inv|clkinv|clkinvlp)_[0-9]+$} \
    [[$inst getMaster] getName]]
}

proc inverts {inst} {
  return [string match *inv* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads of a net, looking through buffers and inverters, each with the
# number of inversions on the way
proc loads_through_buffers {net} {
  set loads {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    lassign $current current inversions
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [output_net $inst]
        if {$output ne "NULL"} {
          lappend nets [list $output [expr {$inversions + [inverts $inst]}]]
        }
      } else {
        lappend loads [list pin $iterm $inversions]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port $bterm $inversions]
      }
    }
  }
  return $loads
}

# Port that clocks a pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc output_term {inst} {
  set iterm [$inst findITerm Q]
  return [expr {$iterm eq "NULL" ? [$inst findITerm Q_N] : $iterm}]
}

set scan_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    dict set scan_flops [$inst getName] ""
  } elseif {[regexp {__e?df[a-z]+_[0-9]+$} [$master getName]]} {
    lappend plain_flops [$inst getName]
  }
}
report "every flop scanned" [expr {[llength $plain_flops] == 0}] \
  "[dict size $scan_flops] scan flops, [llength $plain_flops] without scan [lrange $plain_flops 0 4]"

set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 8} {incr chain} {
  set clock [expr {$chain == 0 ? "clk_ring" : "clk_adc"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next {}
    set port ""
    foreach load [loads_through_buffers $net] {
      lassign $load kind term inversions
      if {$kind eq "port"} {
        set port [$term getName]
      } elseif {[[$term getMTerm] getName] eq "SCD"} {
        lappend next [$term getInst]
        if {$inversions % 2} {
          lappend chain_faults "chain $chain inverts into [[$term getInst] getName]"
        }
      }
    }
    if {[llength $next] == 0} {
      if {$port ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at '$port' after $length flops"
      }
      break
    }
    if {[llength $next] > 1} {
      lappend chain_faults "chain $chain forks after $length flops"
      break
    }
    set flop [lindex $next 0]
    set name [$flop getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name] ne ""} {
      lappend chain_faults "chain $chain reaches $name twice or off the scan flops"
      break
    }
    dict set scan_flops $name $chain
    set source [clock_source [$flop findITerm CLK]]
    if {$source ne $clock} {
      lappend chain_faults "$name on chain $chain is clocked from '$source'"
    }
    incr length
    set last $flop
    set net [[output_term $flop] getNet]
  }
  lappend lengths $length
  if {$last ne ""} {
    set pattern {(^|[./])stage1(_reg|\$[A-Za-z0-9_]*)?(\[0\])?$}
    if {[regexp $pattern [$last getName]] || [regexp $pattern [[[output_term $last] getNet] getName]]} {
      lappend chain_faults "chain $chain ends on the synchroniser stage [$last getName]"
    }
  }
}
set unchained [llength [lsearch -all [dict values $scan_flops] ""]]
report "chains traced" [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
  "lengths $lengths, $unchained flops on no chain [lrange $chain_faults 0 3]"
set adc_lengths [lrange $lengths 1 end]
report "chains 1 to 7 balanced" \
  [expr {[tcl::mathfunc::max {*}$adc_lengths] - [tcl::mathfunc::min {*}$adc_lengths] <= 1}] \
  "[tcl::mathfunc::min {*}$adc_lengths] to [tcl::mathfunc::max {*}$adc_lengths] flops"

# Every SCE pin hangs on the scan_en tree, and no net of the tree drives more
# than 40 pins
set scan_enable [[$block findBTerm scan_en] getNet]
set sce_count 0
set widest 0
set nets [list $scan_enable]
set levels 0
while {[llength $nets] > 0} {
  incr levels
  set next {}
  foreach net $nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        if {[output_net $inst] ne "NULL"} {
          lappend next [output_net $inst]
        }
      } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
        incr sce_count
      }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set nets $next
}
report "scan_en tree" [expr {$sce_count == [dict size $scan_flops] && $widest <= 40 && $levels >= 3}] \
  "$sce_count of [dict size $scan_flops] SCE pins, $levels levels, widest fanout $widest"

if {$failures > 0} {
  error "floorplan check: $failures failures in $def_file"
}
puts "floorplan check: clean"
