# Hand-off views of the final database: the abstract and the parasitics, or
# the timing model of one mode at one corner

set_thread_count $::env(THREADS)

set design $::env(DESIGN)
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)

# A model is written in a session of its own, with its corner's libraries
# alone. With a second corner loaded, OpenROAD's write_timing_model gives
# every model the slow corner's clock-to-output, which hides hold misses at
# the top.
if {$view ni {abstract spef}} {
    foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(STAGE_INPUT)

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
} elseif {$view eq "spef"} {
    # The kit's extraction rules hold one model, which every corner takes
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $::env(VIEW_SPEF)
} else {
    read_spef $::env(VIEW_SPEF)

    # The port budgets count from the mean register arrival on the routed
    # tree, so the constraints come after the wires
    set ::clock_tree_built 1
    tee -variable messages [list read_sdc $::env(VIEW_SDC)]
    if {[regexp {WARNING STA-|ERROR} $messages]} {
        error "the constraints name objects that the design lacks: $messages"
    }
    set_propagated_clock [all_clocks]

    write_timing_model -library_name ${design}_$view $views_dir/${design}_$view.lib
}
