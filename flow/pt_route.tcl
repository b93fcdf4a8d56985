# The pass-through bus routed globally on its own, in a session that keeps
# nothing: every other signal net is removed first

source [file join [file dirname [info script]] setup.tcl]

# Nets of the bus: ports to stage one, stage one through its drivers to stage
# two, and stage two to the ports
set bus {}
foreach bterm [concat [passthru_in_ports] [passthru_out_ports]] {
    dict set bus [[$bterm getNet] getName] 1
}
foreach inst [passthru_flops 1] {
    set nets [list [[$inst findITerm QN] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            dict set bus [$net getName] 1
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {[$iterm isInputSignal] && ![is_flop $cell] && [output_iterm $cell] ne ""} {
                    lappend next [[output_iterm $cell] getNet]
                }
            }
        }
        set nets $next
    }
}

set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $bus [$net getName]]} {
        odb::dbNet_destroy $net
        incr removed
    }
}

tee -variable route [list global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt]

# Overflow and use of each layer, from the router's table
set report [open $stage_dir/pt_route.txt w]
puts $report "bus_nets [dict size $bus]"
puts $report "other_nets_removed $removed"
foreach line [split $route \n] {
    if {[regexp {^(M[0-9]|Total)\s+[0-9]} $line]} {
        puts $report "layer $line"
    }
}
close $report
