# Clock-sink ECO on a routed database. A leaf clock net with a clock pin
# whose slew at the typical corner is above CLOCK_SLEW_TARGET_PS (the report
# of flow/clock_slew.tcl on this database, CLOCK_SLEW_REPORT) loses its far
# sinks: those more than CLOCK_SINK_REACH_UM from the leaf buffer, which the
# tree builder clustered with registers of the same gated clock on the other
# side of the block. Each goes to the nearest sibling leaf, a buffer on the
# same parent net, if one lies within the reach; otherwise a new leaf buffer,
# of the same cell as its old one and on the same parent net, is placed
# beside it. So a moved register keeps its clock's depth of buffers. Only the
# touched nets are routed again, and only new cells move.

source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] eco_util.tcl]
source $::env(ECO_HOOKS)

set report [open $stage_dir/clock_sinks.txt w]
set target $::env(CLOCK_SLEW_TARGET_PS)
set reach [dbu $::env(CLOCK_SINK_REACH_UM)]

# Leaf nets with a pin above the target
set hot {}
set in [open $::env(CLOCK_SLEW_REPORT)]
while {[gets $in line] >= 0} {
    if {[string match #* $line]} continue
    if {[llength $line] != 3 || ![string is double [lindex $line 0]]} {
        error "$::env(CLOCK_SLEW_REPORT): unparsed line: $line"
    }
    lassign $line slew pin net
    if {$slew > $target} {
        dict lappend hot $net [format "%s %.2f" $pin $slew]
    }
}
close $in
puts $report "target_ps $target"
puts $report "reach_um $::env(CLOCK_SINK_REACH_UM)"
puts $report "nets_over_target [dict size $hot]"

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock net [$net getName] has no driver"
}
# The buffer's single input and its output
proc buffer_terms {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[$iterm isInputSignal]} {
            if {$input ne ""} {
                error "[$inst getName] is not a buffer"
            }
            set input $iterm
        }
    }
    if {$input eq "" || $output eq ""} {
        error "[$inst getName] is not a buffer"
    }
    list $input $output
}

remove_fillers
global_route -start_incremental
set touched {}
set new_cells {}
set moved 0
set added 0
dict for {net_name pins} $hot {
    puts $report "net $net_name over target at [join $pins {, }]"
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    set leaf [[driver_iterm $net] getInst]
    lassign [buffer_terms $leaf] leaf_in leaf_out
    set parent [$leaf_in getNet]
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[distance [$iterm getInst] $leaf] > $reach} {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        error "$net_name has no sink beyond the reach, so this change cannot mend it"
    }
    # The sibling leaves: the other buffers on the parent net
    set siblings {}
    foreach iterm [$parent getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst eq $leaf} continue
        if {[catch {buffer_terms $inst}]} continue
        lappend siblings $inst
    }
    foreach sink $far {
        set inst [$sink getInst]
        set pin "[$inst getName]/[[$sink getMTerm] getName]"
        set best ""
        foreach sibling $siblings {
            set d [distance $inst $sibling]
            if {$d <= $reach && ($best eq "" || $d < [lindex $best 1])} {
                set best [list $sibling $d]
            }
        }
        $sink disconnect
        dict set touched $net_name 1
        if {$best ne ""} {
            lassign $best sibling d
            set to [[lindex [buffer_terms $sibling] 1] getNet]
            $sink connect $to
            dict set touched [$to getName] 1
            incr moved
            puts $report [format "move %s from %s (%.1f um from its buffer) to %s (%.1f um)" $pin $net_name \
                [um [distance $inst $leaf]] [$to getName] [um $d]]
        } else {
            set name eco_clock_leaf_$added
            set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
            $buffer setLocation {*}[$inst getLocation]
            $buffer setPlacementStatus PLACED
            lassign [buffer_terms $buffer] buffer_in buffer_out
            set to [odb::dbNet_create $block eco_clock_net_$added]
            $to setSigType CLOCK
            $buffer_in connect $parent
            $buffer_out connect $to
            $sink connect $to
            lappend new_cells $name
            dict set touched [$parent getName] 1
            dict set touched [$to getName] 1
            incr added
            puts $report [format "buffer %s (%s) on %s for %s, which was %.1f um from its buffer on %s" $name \
                [[$leaf getMaster] getName] [$parent getName] $pin [um [distance $inst $leaf]] $net_name]
        }
    }
}
global_connect

# Only the new cells move: every other cell is locked while the placement is
# made legal
set locked {}
if {[llength $new_cells]} {
    foreach inst [$block getInsts] {
        if {[lsearch -exact $new_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach name $new_cells {
        set inst [$block findInst $name]
        puts $report "placed $name at [lmap v [$inst getLocation] {um $v}]"
    }
}

global_reroute [dict keys $touched]
# Only the touched nets may move, so the requests of all other nets are dropped
set others [lmap net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
    get_nets -quiet [$net getName]
}]
layout_route_as_is [lsearch -all -inline -not -exact $others {}]
detailed_reroute

puts $report "sinks_moved $moved"
puts $report "buffers_added $added"
puts $report "nets_touched [dict size $touched]"
finish_eco $report
