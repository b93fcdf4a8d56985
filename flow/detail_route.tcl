# Detailed routing

source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] passthru.tcl]

# The router's result depends on its thread count, which is pinned here
set_thread_count $::env(ROUTE_THREADS)

set bus [passthru_nets]
route_passthru_first $bus

detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Nets that cross the macro band find the M6 tracks over it taken by the bus,
# and some detour to seven times their span, beyond what the estimates on the
# global routes foresaw (540 ps of slew against the limit of 320 in one run).
# Their slew is repaired on the extracted wires and the changes are routed
# again. A net that repair leaves over the limit, whose slew its own wire
# makes, gets wires of twice the width and spacing and is routed anew.
proc slew_missing_nets {} {
    with_scan_enable_free {
        tee -quiet -variable text {report_check_types -max_slew -violators -digits 1}
    }
    set nets {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
            dict set nets $net 1
        }
    }
    return [dict keys $nets]
}

create_ndr -name wide_wire -width {M4:M7 *2} -spacing {M4:M7 *2}
set rules $::env(EXTRACTION_RULES)
set report [open $stage_dir/route.txt w]
for {set round 0} {$round <= $::env(ROUTE_ECO_ROUNDS)} {incr round} {
    extract_parasitics -ext_model_file $rules -for_timing
    set missing [slew_missing_nets]
    puts $report "slew_missing_nets_route_$round [llength $missing]"
    if {![llength $missing] || $round == $::env(ROUTE_ECO_ROUNDS)} break
    global_route -start_incremental
    with_scan_enable_free {
        repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    }
    foreach net [slew_missing_nets] {
        assign_ndr -ndr wide_wire -net [$net getName]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}

# Extraction drops the router's patches, which a last pass lays again
detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violations [detailed_route_num_drvs]

# ASAP7's technology LEF has no antenna rules, so this finds nothing
set antennas [check_antennas -report_file $stage_dir/antennas.txt]

report_passthru_wires $bus $stage_dir/passthru.txt detailed_route
report_wire_length -summary -detailed_route > $stage_dir/wires.txt

puts $report "threads $::env(ROUTE_THREADS)"
puts $report "violations $violations"
puts $report "antenna_violations $antennas"
close $report

save_stage

# The database is kept for a look at what is left, and the stage fails
if {$violations != 0 || $antennas != 0} {
    error "$violations routing and $antennas antenna violations are left, see $stage_dir/drc.rpt"
}
