# Routing and closing steps of the changes on a routed database

# The touched nets lose their wires and are routed again globally, which ends
# the session of incremental global routing that the script started
proc global_reroute {nets} {
    foreach name $nets {
        set net [$::block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
}

# The detailed router's result depends on its thread count, so it runs on
# ROUTE_THREADS, and the stage goes back to THREADS after
proc detailed_reroute {} {
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $::stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
    set_thread_count $::env(THREADS)
}

# Routing violations, timing on extracted wires and the saved stage. A stage
# with violations left fails only after saving, so that its database can be
# looked at.
proc finish_eco {report} {
    set violations [detailed_route_num_drvs]
    puts $report "route_violations $violations"

    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
    report_scene_timing $::stage_dir/timing.txt
    report_scene_paths $::stage_dir/paths
    close $report
    save_stage

    if {$violations != 0} {
        error "$violations routing violations are left, see $::stage_dir/drc.rpt"
    }
}
