# Timing of the routed final database under one set of wire RC, before any
# ECO: the kit's own, or the late update's raised copy. Given the figures of a
# run at the kit's RC (KIT_BASELINE), it writes what the update costs.

source [file join [file dirname [info script]] scenes.tcl]

# Parasitics, as the final stage extracts them
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing

# Slew and load limits of each scene, with scan_en switching as sign-off takes it
with_scan_enable_free {
    set limits [open $stage_dir/limits.txt w]
    foreach scene $scenes {
        foreach {kind option} {slew -max_slew capacitance -max_capacitance} {
            tee -quiet -variable text [list report_check_types -scenes $scene $option -violators]
            set report [open $stage_dir/${kind}_${scene}.txt w]
            puts -nonewline $report $text
            close $report
            puts $limits "$scene $kind [regexp -all {\(VIOLATED\)} $text]"
        }
    }
    close $limits
}

report_scene_timing $stage_dir/timing.txt
report_scene_paths $stage_dir/paths

# Rows of a figures file, keyed by their first words
proc read_rows {file width} {
    set rows {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[llength $line]} {
            dict set rows [lrange $line 0 [expr {$width - 1}]] [lrange $line $width end]
        }
    }
    close $in
    return $rows
}

# Comparison with the run at the kit's RC, given its figures
if {[info exists ::env(KIT_BASELINE)]} {
    set kit_timing [read_rows $::env(KIT_BASELINE)/timing.txt 3]
    set raised_timing [read_rows $stage_dir/timing.txt 3]
    set kit_limits [read_rows $::env(KIT_BASELINE)/limits.txt 2]
    set raised_limits [read_rows $stage_dir/limits.txt 2]
    if {[lsort [dict keys $kit_timing]] ne [lsort [dict keys $raised_timing]]} {
        error "the two runs time different scenes or path groups"
    }

    set out [open $stage_dir/damage.txt w]
    puts $out "Final database $::env(STAGE_INPUT) before any ECO, slack in ps"
    puts $out "  kit RC:    as timed in $::env(KIT_BASELINE)"
    puts $out "  raised RC: extracted with $::env(EXTRACTION_RULES)"
    puts $out ""
    puts $out [format "%-9s %-6s %-11s %8s %11s %7s %8s %11s %9s %12s" scene check group \
        wns_kit wns_raised change tns_kit tns_raised fails_kit fails_raised]
    dict for {key values} $kit_timing {
        lassign $key scene check group
        set kit [dict create {*}$values]
        set raised [dict create {*}[dict get $raised_timing $key]]
        puts $out [format "%-9s %-6s %-11s %8.1f %11.1f %7.1f %8.1f %11.1f %9d %12d" $scene $check $group \
            [dict get $kit worst_ps] [dict get $raised worst_ps] \
            [expr {[dict get $raised worst_ps] - [dict get $kit worst_ps]}] \
            [dict get $kit total_ps] [dict get $raised total_ps] [dict get $kit failing] [dict get $raised failing]]
    }
    puts $out ""
    puts $out [format "%-9s %-12s %5s %7s" scene limit kit raised]
    dict for {key count} $kit_limits {
        lassign $key scene kind
        puts $out [format "%-9s %-12s %5d %7d" $scene $kind $count [dict get $raised_limits $key]]
    }

    # Banned instances of the final netlist, by family
    set counts [read_rows $::env(KIT_BANNED_COUNT) 1]
    puts $out ""
    puts $out [format "Banned instances: %s of %s standard cells (%s%%)" [dict get $counts banned_instances] \
        [dict get $counts instances] [dict get $counts banned_pct]]
    set in [open $::env(KIT_BANNED_COUNT)]
    foreach line [split [read $in] \n] {
        if {[lindex $line 0] eq "family"} {
            puts $out [format "  %-8s %6d  %s" [lindex $line 1] [lindex $line 2] [lrange $line 3 end]]
        }
    }
    close $in
    close $out
}
