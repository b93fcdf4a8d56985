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
