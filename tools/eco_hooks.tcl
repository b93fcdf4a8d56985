# Router settings for a change on a routed database, called by flow/me1.tcl
# (laypnr 0.25.0)

# Drops the layer and length requests that layout_route_first gave nets. The
# router takes a net that misses its request as its own to improve, so in a
# change that may touch only some nets the others must lose theirs first.
proc layout_route_as_is {nets} {
    if {[llength $nets]} {
        set_net_routing -reset $nets
    }
}
