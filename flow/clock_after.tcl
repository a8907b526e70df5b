source $::env(FLOW_DIR)/clock_net.tcl

set block [ord::get_db_block]

# NON-DEFAULT RULE ABOVE THE LEAVES
# Every clock net that drives no register or macro clock pin is routed at
# twice the width, at the layers' own spacing, on met4 and met5
# (route_setup.tcl). Double spacing left too little room in the datapath
# corridor, and the router narrowed the wires there.
create_ndr -name clock_double -width {met4 0.6 met5 3.2} -spacing {met4 0.3 met5 1.6}
set upper 0
dict for {name ends} [clock_network {clk_adc clk_ring}] {
  if {[llength $ends] == 0} {
    assign_ndr -ndr clock_double -net $name
    incr upper
  }
}
puts "clock nets above the leaves: $upper"

# CONSTRAINTS FOR THE BUILT TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/constraints.tcl

# TIMING REPAIR
# The gate copies hang on their gate's enable net, which can then span the
# die. Buffering such nets first keeps the timing repair from sizing up
# whole cones for their slew.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -match_cell_footprint
estimate_parasitics -placement
repair_timing_helper
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE REPORT
set reports $::env(REPORTS_DIR)
report_clock_skew -corner slow > $reports/4_clock_skew.rpt
report_clock_latency -corner slow > $reports/4_clock_latency.rpt
report_worst_slack -max > $reports/4_slack.rpt
report_worst_slack -min >> $reports/4_slack.rpt
report_tns >> $reports/4_slack.rpt
