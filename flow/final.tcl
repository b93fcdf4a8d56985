# Fill, supplies, the final database, DEF and netlist, and the final timing

source [file join [file dirname [info script]] scenes.tcl]

# Fill every row with plain fillers and keep the taps: sign-off finds an
# n-well that reaches no tap, and a gap breaks the well. Each threshold flavour
# has its fillers, which the gaps beside its cells take. Decap cells are left
# out, since on a routed block they can break spacing to the wires. The one-
# site fillers match the kit's barred *xp* pattern, which is lifted for them.
unset_dont_use $::env(FILL_CELLS)
filler_placement $::env(FILL_CELLS)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# Rows left with a gap, as a list of row names
proc unfilled_rows {} {
    set taken {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set gaps {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set reach [$box xMin]
        set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x1 x2
            if {$x2 <= [$box xMin] || $x1 >= [$box xMax]} continue
            if {$x1 > $reach} break
            set reach [expr {max($reach, $x2)}]
        }
        if {$reach < [$box xMax]} {
            lappend gaps [$row getName]
        }
    }
    return $gaps
}
set gaps [unfilled_rows]
if {[llength $gaps]} {
    error "[llength $gaps] rows have gaps after fill, first [lrange $gaps 0 4]"
}

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $stage_dir/$net.errors
}

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage
write_verilog -remove_cells $::env(FILL_CELLS) $stage_dir/$::env(DESIGN).v

# Timing on extracted wires. M8 and M9 get the resistance that the platform
# leaves out, as the extraction rules give it, so that nothing downstream
# stops on a layer without one.
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing

# Slew and load limits, with scan_en switching as sign-off takes it
with_scan_enable_free {
    report_check_types -max_slew -max_capacitance -violators > $stage_dir/limits.txt
    set report [open $stage_dir/limits_count.txt w]
    puts $report "slew_violations [sta::max_slew_violation_count]"
    puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
    close $report
}

report_scene_timing $stage_dir/timing.txt
report_scene_paths $stage_dir/paths
report_clock_skew -digits 1 > $stage_dir/skew.txt
report_design_area > $stage_dir/area.txt
report_wire_length -summary -detailed_route > $stage_dir/wires.txt
