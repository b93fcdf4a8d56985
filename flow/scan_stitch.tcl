# Scan chains stitched by location: 16 chains on core_clk, 2 on dp_clk

source [file join [file dirname [info script]] setup.tcl]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a flop, through buffers, inverters and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        if {[string match ICG* [[$cell getMaster] getName]]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            set net [[input_iterm $cell] getNet]
        }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return [$iterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc flop_after_net {net} {
    set nets [list $net]
    for {set depth 0} {$depth < 8} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                    return $inst
                }
                if {[is_repeater $inst]} {
                    lappend next [[output_iterm $inst] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

# Flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_port $inst]
    if {$clock ni {core_clk dp_clk}} {
        error "flop [$inst getName] is clocked from '$clock'"
    }
    dict lappend domains $clock $inst
}

# A synchronizer's first stage must be followed in its chain by its second
# stage, so that it feeds nothing else and no chain ends on it
set follower {}
foreach port {core_rst_n dp_rst_n} {
    set net [[$block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set first [$iterm getInst]
        if {![is_flop $first] || [[$iterm getMTerm] getName] ne "D"} {
            error "$port reaches [$first getName]/[[$iterm getMTerm] getName], not a synchronizer"
        }
        set second [flop_after_net [[$first findITerm QN] getNet]]
        if {$second eq ""} {
            error "no second stage behind [$first getName]"
        }
        dict set follower $first $second
    }
}
# Orders flops in a band of the die: up the west half, down the east half, in
# short rows that alternate direction
proc snake {flops} {
    set row [dbu 2.16]
    set xs [lsort -integer [lmap inst $flops { lindex [centre $inst] 0 }]]
    set middle [lindex $xs [expr {[llength $xs] / 2}]]
    set west {}
    set east {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set band [expr {$y / $row}]
        if {$x < $middle} {
            lappend west [list $band [expr {$band % 2 ? -$x : $x}] [$inst getName] $inst]
        } else {
            lappend east [list [expr {-$band}] [expr {$band % 2 ? $x : -$x}] [$inst getName] $inst]
        }
    }
    set order {}
    foreach half [list $west $east] {
        foreach item [lsort -index 0 -integer [lsort -index 2 [lsort -index 1 -integer $half]]] {
            lappend order [lindex $item 3]
        }
    }
    return $order
}

# Splits flops into n chains of near-equal length, west to east
proc split_by_x {flops count} {
    set sorted [lmap item [lsort -index 0 -integer [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]] { lindex $item 1 }]
    set chains {}
    set total [llength $sorted]
    for {set i 0} {$i < $count} {incr i} {
        set from [expr {$i * $total / $count}]
        set to [expr {($i + 1) * $total / $count - 1}]
        lappend chains [lrange $sorted $from $to]
    }
    return $chains
}

# Second stages travel with their first stage
proc with_followers {order follower} {
    set seconds [dict values $follower]
    set result {}
    foreach inst $order {
        if {$inst in $seconds} continue
        lappend result $inst
        if {[dict exists $follower $inst]} {
            lappend result [dict get $follower $inst]
        }
    }
    return $result
}

set plan {}
foreach {clock first count} {core_clk 0 16 dp_clk 16 2} {
    set flops [dict get $domains $clock]
    set leaders {}
    foreach inst $flops {
        if {$inst ni [dict values $follower]} {
            lappend leaders $inst
        }
    }
    set chain $first
    foreach group [split_by_x $leaders $count] {
        dict set plan $chain [list $clock [with_followers [snake $group] $follower]]
        incr chain
    }
}

# Stitching: scan_in to the first flop, each flop to the next, the last to
# scan_out, which the RTL ties low until now
set report [open $stage_dir/chains.txt w]
dict for {chain entry} $plan {
    lassign $entry clock flops
    set in_port [$block findBTerm scan_in\[$chain\]]
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$chain\]]
        $in_port connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set out_port [$block findBTerm scan_out\[$chain\]]
    set old [$out_port getNet]
    $out_port disconnect
    $out_port connect $net
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads 0
        foreach iterm [$old getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {!$loads} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    puts $report "chain $chain $clock [llength $flops] [join [lmap inst $flops { $inst getName }]]"
}
close $report

# The new loads and the scan-out ports get their buffers
estimate_parasitics -placement
repair_design -case_ports
check_constraints $stage_dir/check_setup.txt
report_stage_timing $stage_dir/timing.txt

save_stage
