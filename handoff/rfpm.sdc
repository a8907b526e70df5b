# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The flow leaves it unset and gets the functional clocks with
# scan_en and test_mode free, so that shift paths are repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
    set rfpm_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set rfpm_mode $::env(SIGNOFF_MODE)
} else {
    set rfpm_mode flow
}
if {$rfpm_mode ni {func shift flow}} {
    error "rfpm.sdc: unknown mode '$rfpm_mode' (func, shift, or unset for the flow)"
}
set rfpm_shift [expr {$rfpm_mode eq "shift"}]
set rfpm_folder [file dirname [file normalize [info script]]]

# CLOCKS
set adc_period [expr {$rfpm_shift ? 50.0 : 12.5}]
set ring_period [expr {$rfpm_shift ? 50.0 : 100.0}]
create_clock -name clk_adc -period $adc_period [get_ports clk_adc]
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 0.375 [get_clocks clk_adc]
set_clock_uncertainty -setup 3.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_adc clk_ring}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# test_mode is static, set while the clocks are stopped, and scan_en holds for a whole shift, so each
# sign-off mode fixes both by case analysis: 0 in func and 1 in shift.
if {$rfpm_mode ne "flow"} {
    set_case_analysis $rfpm_shift [get_ports {test_mode scan_en}]
}

# DRIVE AND LOAD
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk_adc clk_ring}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

# LONG-LIFE GRADE
source [file join $rfpm_folder grade.tcl]

# PORT BUDGETS
# The budgets are those of func, in ns. Every mode times every port, and shift keeps the same share of its
# longer periods. The scan ports take 20 ns of the 50 ns shift period, and the same share in func.
set adc_scale [expr {$adc_period / 12.5}]
set ring_scale [expr {$ring_period / 100.0}]
set scan_adc [expr {20.0 * $adc_period / 50.0}]
set scan_ring [expr {20.0 * $ring_period / 50.0}]
source /opt/signoff/sdc.tcl
set adc_clock [at_mean_arrival clk_adc]
set ring_clock [at_mean_arrival clk_ring]

# ADC BUS, COMMAND BUS AND TRIP OUTPUTS ON CLK_ADC
set adc_inputs [get_ports adc_data*]
set_input_delay {*}$adc_clock -max [expr {5.0 * $adc_scale}] $adc_inputs
set_input_delay {*}$adc_clock -min 0.0 $adc_inputs

set command_inputs [get_ports cmd_*]
set_input_delay {*}$adc_clock -max [expr {6.25 * $adc_scale}] $command_inputs
set_input_delay {*}$adc_clock -min 0.0 $command_inputs

set trip_outputs [get_ports trip_*]
set_output_delay {*}$adc_clock -max [expr {6.25 * $adc_scale}] $trip_outputs
set_output_delay {*}$adc_clock -min 0.0 $trip_outputs

# REGISTER RING ON CLK_RING
set ring_inputs [get_ports -filter "direction == input" ring_*]
set_input_delay {*}$ring_clock -max [expr {40.0 * $ring_scale}] $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs

set ring_outputs [get_ports -filter "direction == output" ring_*]
set_output_delay {*}$ring_clock -max [expr {40.0 * $ring_scale}] $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# SCAN PORTS
# Chain 0 shifts on clk_ring and chains 1 to 7 on clk_adc. scan_en and test_mode are timed on clk_adc, and
# their paths into clk_ring registers fall under the crossing bound.
set scan_adc_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$adc_clock -max $scan_adc $scan_adc_inputs
set_input_delay {*}$adc_clock -min 0.0 $scan_adc_inputs

set scan_adc_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$adc_clock -max $scan_adc $scan_adc_outputs
set_output_delay {*}$adc_clock -min 0.0 $scan_adc_outputs

set_input_delay {*}$ring_clock -max $scan_ring [get_ports {scan_in[0]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_clock -max $scan_ring [get_ports {scan_out[0]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[0]}]

set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$adc_clock -max $scan_adc $test_controls
set_input_delay {*}$adc_clock -min 0.0 $test_controls

# CROSSINGS BETWEEN CLK_ADC AND CLK_RING
# The clocks are asynchronous. A path from clk_adc to clk_ring ends on a synchroniser (acknowledge, ready, idle,
# heartbeat) or on read data that the handshake holds until the acknowledge is synchronised. One clk_adc period
# bounds it, so the data settle long before they are sampled and every synchroniser keeps its settling time.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_adc] -to [get_clocks clk_ring]
# A path from clk_ring to clk_adc ends on a synchroniser (request, watchdog set) or on ring address and data that
# the handshake holds still. The register file reads them only after the synchronised request, two clk_adc
# periods or more after they change, so a bound of one period leaves a full period of margin.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_adc]
# Hold has no common edge between asynchronous clocks. A synchroniser resolves either outcome.
set_false_path -hold -from [get_clocks clk_adc] -to [get_clocks clk_ring]
# Likewise from clk_ring to clk_adc, where held data also stay still for many cycles after capture.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_adc]

# ASYNCHRONOUS RESETS
# rst_adc_n and rst_ring_n are asserted without a clock and released through reset_sync, so their paths from
# the pins are bounded like a crossing instead of being timed to a clock.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_adc_n rst_ring_n}]
# The reset synchronisers resolve the release, so there is no hold check from the reset pins.
set_false_path -hold -from [get_ports {rst_adc_n rst_ring_n}]

