# Procedures shared by the stages

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}

# Cells the flow may not use: the settings' patterns, and on the updated kit
# every master of its banned list (first word of each line)
proc flow_dont_use {} {
    set cells $::env(DONT_USE_CELLS)
    if {[info exists ::env(BANNED_CELLS)]} {
        set in [open $::env(BANNED_CELLS)]
        set banned [lmap line [split [read $in] \n] { lindex $line 0 }]
        close $in
        set banned [lsearch -all -inline -not $banned {}]
        if {![llength $banned]} {
            error "the banned list $::env(BANNED_CELLS) is empty"
        }
        lappend cells {*}$banned
    }
    return $cells
}

# Macros and their roles, found by master and instance name
proc design_macros {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
            lappend found $inst
        }
    }
    return [lsort -command compare_names $found]
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

proc macro_role {inst} {
    set name [$inst getName]
    if {[string match $::env(TRACKER_MACRO_PATTERN) $name]} {
        return tracker
    }
    if {[string match $::env(STATE_MACRO_PATTERN) $name]} {
        return state
    }
    error "macro $name matches neither TRACKER_MACRO_PATTERN nor STATE_MACRO_PATTERN"
}

proc macro_bank {inst} {
    if {![regexp $::env(MACRO_BANK_REGEX) [$inst getName] -> bank]} {
        error "no bank index in [$inst getName] by MACRO_BANK_REGEX"
    }
    return [scan $bank %d]
}

# Flops, by master name
proc is_flop {inst} {
    regexp $::env(FLOP_MASTER_REGEX) [[$inst getMaster] getName]
}

# The clock port behind a clock net, through buffers and clock gates
proc clock_source_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    error "no clock port within 64 cells of [$net getName]"
}

# Buffers and inverters
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The flop whose data input a port reaches through a few gates
proc flop_after_port {bterm} {
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[is_flop $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D"} {
                        return $inst
                    }
                } elseif {[output_iterm $inst] ne ""} {
                    lappend next [[output_iterm $inst] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

# The flop that drives a port through a few gates, along their first inputs
proc flop_before_port {bterm} {
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[is_flop $driver]} {
            return $driver
        }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                break
            }
        }
        if {$net eq ""} {
            return ""
        }
    }
    return ""
}

# Ports of a bus in bit order
proc bus_ports {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base bit] && $base eq $name} {
            lappend bits [list $bit $bterm]
        }
    }
    return [lmap pair [lsort -integer -index 0 $bits] { lindex $pair 1 }]
}

proc passthru_in_ports {} {
    concat [bus_ports pt_in_data] [bus_ports pt_in_side]
}

proc passthru_out_ports {} {
    concat [bus_ports pt_out_data] [bus_ports pt_out_side]
}

# Stage-one and stage-two flops of the pass-through, in bit order
proc passthru_flops {stage} {
    set flops {}
    if {$stage == 1} {
        foreach bterm [passthru_in_ports] {
            lappend flops [flop_after_port $bterm]
        }
    } else {
        foreach bterm [passthru_out_ports] {
            lappend flops [flop_before_port $bterm]
        }
    }
    if {"" in $flops} {
        error "pass-through stage $stage: [llength [lsearch -all $flops {}]] ports reach no flop"
    }
    return $flops
}

# Worst and total slack of one clock's endpoints, in ps
proc clock_slack {clock} {
    tee -quiet -variable text [list report_checks -path_delay max -path_group $clock -format end -group_path_count 1000000 -digits 1]
    set worst ""
    set total 0.0
    foreach line [split $text \n] {
        if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
            if {$slack < 0} {
                set total [expr {$total + $slack}]
            }
        }
    }
    return [list $worst $total]
}

proc report_stage_timing {file} {
    set out [open $file w]
    foreach clock {core_clk dp_clk} {
        lassign [clock_slack $clock] worst total
        puts $out [format "%s wns_ps %s tns_ps %.1f" $clock $worst $total]
    }
    tee -quiet -variable text {report_worst_slack -min -digits 1}
    if {[regexp {(-?[0-9.]+)} $text -> hold]} {
        puts $out "hold_ideal_clocks_ps $hold"
    }
    close $out
}

proc save_stage {} {
    write_db $::stage_dir/$::env(DESIGN).odb
    write_def $::stage_dir/$::env(DESIGN).def
}

# Fails the stage on any warning that a constraint named nothing or that an endpoint is open
proc check_constraints {file} {
    tee -quiet -variable text {check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    set out [open $file w]
    puts -nonewline $out $text
    close $out
    if {[string trim $text] ne ""} {
        error "check_setup found faults, see $file"
    }
}

# Figures that a stage wrote, a name and its values a line
proc read_figures {file} {
    set figures {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[llength $line] >= 2} {
            dict set figures [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $in
    return $figures
}

# Places cells in the rows of a box, each in the row nearest its height and
# as near as it can be to the given side, and fixes them
proc place_in_strip {insts heights box side} {
    set block [ord::get_db_block]
    lassign [lmap value $box { dbu $value }] x1 y1 x2 y2
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set bbox [$inst getBBox]
            dict lappend taken [$bbox yMin] [list [$bbox xMin] [$bbox xMax]]
        }
    }
    foreach inst $insts height $heights {
        set port_y [dbu $height]
        set width [[$inst getMaster] getWidth]
        set best ""
        foreach row [$block getRows] {
            set rbox [$row getBBox]
            set ry [$rbox yMin]
            if {$ry < $y1 || [$rbox yMax] > $y2 || [$rbox xMax] <= $x1 || [$rbox xMin] >= $x2} continue
            set distance [expr {abs($ry + [$rbox dy] / 2 - $port_y)}]
            set x [free_site $row [expr {max($x1, [$rbox xMin])}] [expr {min($x2, [$rbox xMax])}] $width $side [expr {[dict exists $taken $ry] ? [dict get $taken $ry] : {}}]]
            if {$x eq ""} continue
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row $x]
            }
        }
        if {$best eq ""} {
            error "no room for [$inst getName] in the strip"
        }
        lassign $best distance row x
        set ry [[$row getBBox] yMin]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $ry
        $inst setPlacementStatus FIRM
        dict lappend taken $ry [list $x [expr {$x + $width}]]
    }
}

# First site from one side of a row piece where a cell fits between those taken
proc free_site {row from to width side taken} {
    set site [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set first [expr {$origin + int(ceil(double($from - $origin) / $site)) * $site}]
    set last [expr {$origin + int(floor(double($to - $width - $origin) / $site)) * $site}]
    if {$side eq "west"} {
        set x $first
        set step $site
    } else {
        set x $last
        set step -$site
    }
    while {$x >= $first && $x <= $last} {
        set clear 1
        foreach span $taken {
            lassign $span a b
            if {$x < $b && $x + $width > $a} {
                set clear 0
                break
            }
        }
        if {$clear} {
            return $x
        }
        incr x $step
    }
    return ""
}

# Removes the rows, or the pieces of rows, that a box covers
proc cut_rows {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[um [$box yMax]] <= $y1 + 1e-6 || [um [$box yMin]] >= $y2 - 1e-6} continue
        if {[um [$box xMax]] <= $x1 + 1e-6 || [um [$box xMin]] >= $x2 - 1e-6} continue
        set site [$row getSite]
        set width [$site getWidth]
        set start [$box xMin]
        set end [$box xMax]
        set west_sites [expr {max(0, ([dbu $x1] - $start) / $width)}]
        set east_start [expr {$start + int(ceil(double([dbu $x2] - $start) / $width)) * $width}]
        set east_sites [expr {max(0, ($end - $east_start) / $width)}]
        set name [$row getName]
        set orient [$row getOrient]
        set y [$box yMin]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $start $y $orient HORIZONTAL $west_sites $width
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $width
        }
    }
}
