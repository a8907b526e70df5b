# ANTENNAS
# A margin of 30% on the ratios leaves room for the detailed router's own
# wiring.
repair_antennas -iterations 5 -ratio_margin 30
source $::env(FLOW_DIR)/plan.tcl
source $::env(FLOW_DIR)/clock_net.tcl
remove_signal_diodes global_route
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
