# Nets of the pass-through bus: priority in routing, and where their wire lies

# Nets of the pass-through: each port's net, and the nets from each flop of
# the bus through its drivers and hold buffers to the next flop or port
proc nets_to_next_flop {net} {
    set found [list $net]
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [is_flop $inst] || [[$inst getMaster] isBlock]} continue
                set out [output_iterm $inst]
                if {$out ne "" && [$out getNet] ne "NULL"} {
                    lappend next [$out getNet]
                    lappend found [$out getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

proc passthru_nets {} {
    set nets {}
    foreach bterm [passthru_in_ports] {
        foreach net [nets_to_next_flop [$bterm getNet]] {
            dict set nets $net 1
            foreach iterm [$net getITerms] {
                if {[is_flop [$iterm getInst]] && [[$iterm getMTerm] getName] eq "D"} {
                    foreach next [nets_to_next_flop [[[$iterm getInst] findITerm QN] getNet]] {
                        dict set nets $next 1
                    }
                }
            }
        }
    }
    foreach bterm [passthru_out_ports] {
        dict set nets [$bterm getNet] 1
    }
    return [dict keys $nets]
}

# Manhattan span of a net's pins, in microns
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xCenter]
        lappend ys [$box yCenter]
    }
    expr {[um [tcl::mathfunc::max {*}$xs]] - [um [tcl::mathfunc::min {*}$xs]] \
        + [um [tcl::mathfunc::max {*}$ys]] - [um [tcl::mathfunc::min {*}$ys]]}
}

# The floorplan reserved the bus's M6 tracks across the macro band. The wire
# of its long nets by layer, and against the span of their pins, shows whether
# it kept to them. Long nets (over PASSTHRU_LONG_UM of pin span) are those
# that cross the band; the short ones in the strips are left out of the
# figures, since the global router counts a gcell more on every net. The
# routes are global_route or detailed_route.
proc report_passthru_wires {bus file routes} {
    set long {}
    set span 0.0
    foreach net $bus {
        set net_span [pin_span $net]
        if {$net_span > $::env(PASSTHRU_LONG_UM)} {
            lappend long [$net getName]
            set span [expr {$span + $net_span}]
        }
    }
    report_wire_length -net $long -$routes -verbose -file $file.nets
    set in [open $file.nets]
    gets $in header
    set columns [lrange $header 1 end]
    set layers [lsearch -all -inline -regexp $columns {^M[0-9]_wl$}]
    set sums {}
    set total 0.0
    while {[gets $in line] >= 0} {
        set values [lrange $line 1 end]
        set total [expr {$total + [lindex $values [lsearch $columns total_wl]]}]
        foreach layer $layers {
            set length [lindex $values [lsearch $columns $layer]]
            if {[dict exists $sums $layer]} {
                set length [expr {$length + [dict get $sums $layer]}]
            }
            dict set sums $layer $length
        }
    }
    close $in
    set out [open $file w]
    puts $out [format "passthru_nets %d" [llength $bus]]
    puts $out [format "passthru_long_nets %d" [llength $long]]
    puts $out [format "passthru_long_wire_um %.1f" $total]
    puts $out [format "passthru_long_span_um %.1f" $span]
    puts $out [format "passthru_long_detour_pct %.1f" [expr {100 * ($total / $span - 1)}]]
    dict for {layer sum} $sums {
        if {$sum > 0} {
            puts $out [format "passthru_long_%s_pct %.1f" [string map {_wl ""} $layer] [expr {100 * $sum / $total}]]
        }
    }
    close $out
}

# The long nets keep to PASSTHRU_LAYERS and get the router's priority. Their
# length limit leaves room for the jogs to the flops' rows.
proc route_passthru_first {bus} {
    set limits {}
    foreach net $bus {
        set span [pin_span $net]
        if {$span > $::env(PASSTHRU_LONG_UM)} {
            lappend limits [list [$net getName] [expr {$span * (1 + $::env(PASSTHRU_STRETCH)) + 5}]]
        }
    }
    layout_route_first $::env(PASSTHRU_LAYERS) $limits
}
