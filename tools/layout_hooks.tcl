# Router settings that OpenROAD's command set lacks, called by the layout
# scripts in flow/ (laypnr 0.25.0)

# No buffers against crosstalk. laypnr cures nets on resets, at macro inputs
# and over macros against their neighbours even without a sign-off aim, and no
# limit of the block asks for that.
proc layout_no_crosstalk_repair {} {
    set_signoff_parts -noise_cures 0
}

# Keeps nets on a range of layers and gives them the router's priority: a
# net with a length limit is routed first and gives way last. Each entry of
# limits is a net name and its longest wire in microns.
proc layout_route_first {layers limits} {
    foreach entry $limits {
        lassign $entry name length
        set_net_routing -layers $layers -max_length $length $name
    }
}

# Repair of a routed database on extracted wires: rounds of setup, hold, slew
# and load repair, each routed and extracted again, a round that gains too
# little taken back. Every net is extracted exactly, since the quick estimate
# left nets within 2 ps of the slew limit unrepaired in the kit-update ECO.
# Cells are resized or added, never moved.
proc layout_repair_routed {rounds setup_margin hold_margin rules limit_margin route_iterations} {
    repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules -exact] \
        -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
        -repair_args {-skip_cell_moves} \
        -route_args [list -droute_end_iter $route_iterations]
}
