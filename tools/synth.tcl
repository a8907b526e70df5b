set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The slow corner comes first and sets the units. The SRAMs' run-time views come last.
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}
read_lef -tech $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_lef $::env(MACRO_LEFS)

# Cells that the sky130hd platform bars
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# REGISTERS AND HIERARCHY
# Equal registers of different streams are kept apart, so that every register of the RTL has its own flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all

# MARGIN FOR LAYOUT
# Paths are built with 5% more late derate than the grade gives, which the 12-bit integrator adds need
# once wires and the clock tree are added.
set_layout_estimate -figures {derate 0.05}

# DESIGN
read_rtl -top rfpm -parameter MAC_UNITS=$::env(MAC_UNITS) $::env(RTL_FILES)
link_design
read_sdc -read_dir /opt/signoff -read_dir $::env(PDK_ROOT) $::env(SDC_FILE)

# Clock gates are instantiated through the clock_gate wrapper and stay as written
set gates {}
foreach cell [get_cells -hierarchical *] {
    if {![string match {*$_*} [get_full_name $cell]] && [string match sky130_fd_sc_hd__sdlclkp* [get_property $cell ref_name]]} {
        lappend gates $cell
    }
}
if {![llength $gates]} {
    error "synth: the design has no clock gate cell"
}
set_dont_touch $gates

# SYNTHESIS
file delete -force $out/stages
synthesize -effort high -stages $out/stages
write_netlist -flat -paths $out/rfpm.v

# REPORTS
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/usage.txt

# CELLS BY UNIT
# A unit is a module of the RTL, with all its instances. Each counts its own cells, not those of the modules
# below it, so that the units add up to the design. Macros are counted apart.
set usage [open $out/usage.txt r]
set module ""
set sram_count 0
while {[gets $usage line] >= 0} {
    if {[regexp {^=== (.+) ===$} $line -> module]} {
        dict set own $module 0
        dict set below $module {}
    } elseif {$module eq "design hierarchy"} {
        if {[regexp {^\s+(\d+)\s+[0-9.]+\s+sky130_sram_\S+$} $line -> count]} {
            incr sram_count $count
        }
    } elseif {[regexp {^\s+(\d+)\s+[0-9.]+\s+(\S+)$} $line -> count cell]} {
        if {$cell ne "cells" && ![string match sky130_sram_* $cell]} {
            dict incr own $module $count
        }
    } elseif {[regexp {^\s+(\d+)\s+-\s+(\S+)$} $line -> count child] && $child ni {ports submodules}} {
        dict lappend below $module $child $count
    }
}
close $usage

proc count_instances {module times} {
    global below instances
    dict incr instances $module $times
    foreach {child count} [dict get $below $module] {
        count_instances $child [expr {$times * $count}]
    }
}
set instances [dict create]
count_instances rfpm 1

# Variants that synthesis makes of one module ($1, __hash) count as one unit
set unit_instances [dict create]
set unit_cells [dict create]
dict for {module times} $instances {
    regsub {(\$v?\d+|__[0-9a-f]+)$} $module {} unit
    dict incr unit_instances $unit $times
    dict incr unit_cells $unit [expr {$times * [dict get $own $module]}]
}

set report [open $out/cells_by_unit.txt w]
puts $report [format "%-24s %9s %9s" unit instances cells]
set total 0
foreach unit [lsort [dict keys $unit_cells]] {
    puts $report [format "%-24s %9d %9d" $unit [dict get $unit_instances $unit] [dict get $unit_cells $unit]]
    incr total [dict get $unit_cells $unit]
}
puts $report [format "%-24s %9s %9d" "standard cells" - $total]
puts $report [format "%-24s %9s %9d" "SRAM macros" - $sram_count]
close $report
