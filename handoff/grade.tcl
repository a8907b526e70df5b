# KIT LIMITS
if {![info exists ::env(PDK_ROOT)]} {
    error "grade: PDK_ROOT is not set, so the kit's limits can't be read"
}
set grade_kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
if {![file isfile $grade_kit_lib]} {
    error "grade: the kit's slow Liberty $grade_kit_lib is missing"
}

# The limit stands in the library group, ahead of the first cell
set grade_kit_slew ""
set grade_channel [open $grade_kit_lib r]
while {[gets $grade_channel grade_line] >= 0} {
    if {[regexp {^\s*cell\s*\(} $grade_line]} break
    regexp {^\s*default_max_transition\s*:\s*([0-9.eE+-]+)} $grade_line -> grade_kit_slew
}
close $grade_channel
if {![string is double -strict $grade_kit_slew]} {
    error "grade: no default_max_transition in $grade_kit_lib"
}

# MAXIMUM TRANSITION
# The SRAMs' run-time views drop the 0.04 ns limit of their address and mask pins, which no cell meets at the
# slow corner. The design's data limit then holds those pins, since a timer takes no limit on a single pin.
set grade_data_slew [expr {min(0.8, $grade_kit_slew)}]
set grade_clock_slew [expr {min(0.4, $grade_kit_slew)}]
set_max_transition $grade_data_slew [current_design]
set_max_transition -clock_path $grade_clock_slew [all_clocks]

# ON-CHIP VARIATION AND AGING
set grade_ocv 0.05
set grade_aging 0.06
set_timing_derate -early [expr {1.0 - $grade_ocv}]
set_timing_derate -late [expr {1.0 + $grade_ocv}]
set_timing_derate -late -cell_delay [expr {(1.0 + $grade_ocv) * (1.0 + $grade_aging)}]

# TYPICAL-ONLY SRAM VIEWS
# A derate on a library cell replaces the design's own for that cell, so the late one carries aging as well.
set grade_typical 0.10
foreach grade_macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    set grade_cells [get_lib_cells */$grade_macro]
    if {![llength $grade_cells]} {
        error "grade: no Liberty view of $grade_macro is loaded"
    }
    set_timing_derate -early -cell_delay [expr {1.0 - $grade_typical}] $grade_cells
    set_timing_derate -late -cell_delay [expr {(1.0 + $grade_typical) * (1.0 + $grade_aging)}] $grade_cells
}
