# A routed database timed at a speed grade's constraints: slack by scene and
# path group, failing endpoints by unit, and the worst paths for reading

source [file join [file dirname [info script]] scenes.tcl]

# Parasitics, as the final stage extracts them
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing

report_scene_timing $stage_dir/timing.txt

# Setup endpoints at SS by unit, the unit being the first level of the name
set out [open $stage_dir/units.txt w]
puts $out [format "%-9s %-24s %9s %11s %8s %9s" scene unit worst_ps total_ps failing endpoints]
foreach scene {func_ss shift_ss} {
    set units {}
    foreach path_end [find_timing_paths -scenes $scene -path_delay max -group_path_count 1000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [$path_end pin]]
        set unit [expr {[string match */* $pin] ? [lindex [split $pin ./] 0] : "ports"}]
        set slack [expr {[$path_end slack] * 1e12}]
        if {![dict exists $units $unit]} {
            dict set units $unit [list $slack 0.0 0 0]
        }
        lassign [dict get $units $unit] worst total failing count
        if {$slack < $worst} {
            set worst $slack
        }
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        dict set units $unit [list $worst $total [expr {$failing}] [incr count]]
    }
    foreach unit [lsort [dict keys $units]] {
        lassign [dict get $units $unit] worst total failing count
        puts $out [format "%-9s %-24s %9.1f %11.1f %8d %9d" $scene $unit $worst $total $failing $count]
    }
}
close $out

# The ten worst setup paths of each slow scene, in full
foreach scene {func_ss shift_ss} {
    report_checks -scenes $scene -path_delay max -group_path_count 10 -endpoint_path_count 1 \
        -fields {fanout capacitance slew} -digits 1 > $stage_dir/paths_${scene}.txt
}
