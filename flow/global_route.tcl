# Global routing on M2 to M7, repair on its parasitics, and the antenna check

source [file join [file dirname [info script]] scenes.tcl]

# Signals and clocks on M2 to M7: M8 and M9 carry only the grid. Clock trunks
# keep off M2 and M3, which the cells' pins crowd. A quarter of each layer's
# capacity is held back for the detailed router's way into pins.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUSTMENT)

# The long nets of the bus keep to M5 to M7 and are routed first, so that the
# rest finds the M6 tracks over the band taken
source [file join [file dirname [info script]] passthru.tcl]
set bus [passthru_nets]
route_passthru_first $bus

tee -variable route [list global_route -congestion_report_file $stage_dir/congestion.rpt -verbose]
report_passthru_wires $bus $stage_dir/passthru_first.txt global_route

# Repair on the global routes, and the routes follow the changes. Legalizing
# the new cells and routing them again costs slack that the repair had won
# (45 ps on the pending-set pick in one run), so it is done more than once.
for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
    global_route -start_incremental
    estimate_parasitics -global_routing
    with_scan_enable_free {
        repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    }
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN)
    detailed_placement
    tee -variable rerouted [list global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt]
}
check_placement -verbose
set bus [passthru_nets]
report_passthru_wires $bus $stage_dir/passthru.txt global_route

# ASAP7's technology LEF has no antenna rules and its library no diode, so
# the check finds nothing and there is nothing to repair with. The check still
# runs, so that a kit with rules fails here rather than at sign-off.
set antennas [check_antennas -report_file $stage_dir/antennas.txt]
if {$antennas != 0} {
    error "$antennas antenna violations on the global routes, and no diode to repair them with"
}

estimate_parasitics -global_routing
report_scene_timing $stage_dir/timing.txt
report_scene_paths $stage_dir/paths
report_design_area > $stage_dir/area.txt

# Use of each layer by the first routes, and the overflow into the reserve
# held back for the detailed router, first and after the repairs. The router
# says whether those gcell edges still have free tracks.
set report [open $stage_dir/route.txt w]
foreach line [split $route \n] {
    if {[regexp {^(M[0-9]|Total)\s+[0-9]} $line]} {
        puts $report "layer $line"
    }
}
foreach {name text} [list first $route repaired $rerouted] {
    if {[regexp {GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks; (.*)$} \
            [lsearch -inline -regexp [split $text \n] GRT-9010] -> edges tracks note]} {
        puts $report "reserve_overflow_${name}_tracks $tracks"
        puts $report "reserve_overflow_${name}_edges $edges"
        puts $report "reserve_overflow_${name}_note $note"
    } else {
        puts $report "reserve_overflow_${name}_tracks 0"
    }
}
close $report

save_stage
