source $::env(FLOW_DIR)/plan.tcl

# Rows are cut a halo away from every macro, which keeps cells out of the
# halo.
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::plan(halo) \
  -halo_width_y $::plan(halo)

# TAPS IN CHANNEL ROWS
# The tap grid is global, and the row pieces between two halos, under 20 um
# wide, come out of tapcell without a tap. Each such piece gets one in its
# middle, which keeps every site within 10 um of it.
set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps $y $x
  }
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set tapped 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set tapped 1
        break
      }
    }
  }
  if {$tapped} {
    continue
  }
  set site_width [[$row getSite] getWidth]
  set sites [expr {([$box xMax] - [$box xMin] - [$tap_master getWidth]) / $site_width}]
  set tap [odb::dbInst_create $block $tap_master TAP_CHANNEL_[incr added]]
  $tap setOrient [$row getOrient]
  $tap setLocation [expr {[$box xMin] + ($sites / 2) * $site_width}] [$box yMin]
  $tap setPlacementStatus FIRM
}
puts "taps added in $added channel rows"
