# Clock trees of core_clk and dp_clk

set ::clock_tree_built 0
source [file join [file dirname [info script]] scenes.tcl]

# Clock wires are priced on M5, where the trunks run, not at the platform's
# mean of 51 ohm/um, which would make the tree buffer twice as often
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# The SRAM clock pins leave the tree while it is built. Left on it, the tree
# builder gives the macros a tree of their own, which it does not balance
# against the registers around them.
set macro_clock {}
foreach inst [design_macros] {
    set pin [$inst findITerm clk]
    dict set macro_clock [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# Nets of a tree, found from its port through buffers and inverters, with the
# place of each net's driver
proc tree_nets {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                    set driver [output_iterm [$iterm getInst]]
                    lappend next [$driver getNet]
                    lassign [$driver getAvgXY] ok x y
                    lappend found [list [$driver getNet] $driver $x $y]
                }
            }
        }
        set nets $next
    }
    return $found
}

# Clock arrival at a pin, midway between early and late, in ps
proc clock_arrival {pin clock scene} {
    tee -quiet -variable text [list report_arrival -scene $scene -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        error "no rising $clock arrival at $pin"
    }
    return [expr {($early + $late) / 2}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers on port paths
proc port_register {bterm} {
    if {[$bterm getIoType] eq "INPUT"} {
        return [flop_after_port $bterm]
    }
    return [flop_before_port $bterm]
}

# The SRAM clock pins join the register tree where its arrival is nearest the
# mean arrival at the registers, from the tree's nets within reach of each pin,
# so each macro is clocked with the registers around it. A leaf net near a
# macro is often behind a clock gate, which must not stop the SRAM clock, and
# the nearest ungated leaf can lie 90 um away. A net that clocks a register on
# a port path is passed over, so that no macro moves that register off the
# mean.
set port_clock_nets {}
foreach bterm [$block getBTerms] {
    set flop [port_register $bterm]
    if {$flop ne ""} {
        dict set port_clock_nets [[$flop findITerm CLK] getNet] 1
    }
}
set mean [mean_clock_arrival core_clk func_ss]
set candidates {}
foreach entry [tree_nets core_clk] {
    lassign $entry net driver x y
    if {[dict exists $port_clock_nets $net]} continue
    lappend candidates [list $net [clock_arrival [iterm_name $driver] core_clk func_ss] $x $y]
}

# Each SRAM clock pin gets a buffer of its own beside it, since the pin's
# 25 fF would slow every branch below the net that it joined. The buffer and
# its wire add to the arrival at the net: that lag is measured on the nearest
# net, the nets that it would bring nearest the mean are each tried as the
# buffer's input, and the one that gives the macro its own arrival nearest the
# mean is kept.
set reach [dbu $::env(CTS_MACRO_REACH)]
set index 0
set macro_nets {}
foreach inst [design_macros] {
    set clock [dict get $macro_clock [$inst getName]]
    if {$clock ne "core_clk"} {
        error "[$inst getName] was clocked by $clock, not core_clk"
    }
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok px py
    set near {}
    foreach candidate $candidates {
        lassign $candidate net arrival x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$distance <= $reach} {
            lappend near [list $net $arrival $distance]
        }
    }
    # Where the placer left no register near the pin, the nearest nets serve,
    # within the reach beyond the nearest one, and the log says so
    if {![llength $near]} {
        set nearest [lindex [lsort -real [lmap candidate $candidates {
            lassign $candidate net arrival x y
            expr {abs($x - $px) + abs($y - $py)}
        }]] 0]
        puts "sram clock: no core_clk net within CTS_MACRO_REACH of [$inst getName], the nearest [format %.1f [um $nearest]] um away"
        foreach candidate $candidates {
            lassign $candidate net arrival x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance <= $nearest + $reach} {
                lappend near [list $net $arrival $distance]
            }
        }
    }
    lassign [lindex [lsort -real -index 2 $near] 0] first first_arrival

    # The buffer stands in the channel, 2 um off the macro's pin edge
    $pin connect $first
    set box [$inst getBBox]
    if {abs($px - [$box xMin]) < abs($px - [$box xMax])} {
        set bx [expr {[$box xMin] - [dbu 2]}]
    } else {
        set bx [expr {[$box xMax] + [dbu 2]}]
    }
    insert_buffer -buffer_cell [lindex $::env(CTS_MACRO_BUFFERS) 0] -load_pins [get_pins [iterm_name $pin]] \
        -location [list [um $bx] [um $py]] -buffer_name sram_clock_buffer_$index -net_name sram_clock_$index
    incr index
    estimate_parasitics -placement
    set lag [expr {[clock_arrival [iterm_name $pin] core_clk func_ss] - $first_arrival}]
    set ranked [lmap entry $near { list [lindex $entry 0] [expr {abs([lindex $entry 1] + $lag - $mean)}] }]
    dict set macro_nets $inst [lmap entry [lrange [lsort -real -index 1 $ranked] 0 $::env(CTS_MACRO_TRIES)-1] { lindex $entry 0 }]
}

# Each net is tried with each buffer size, which moves the arrival in finer
# steps than the tree's levels. The macros' buffers load the nets that they
# join, and so move each other's arrival: the choice is made twice over.
# Timing follows each change without a new estimate of the wires.
set sizes [lmap name $::env(CTS_MACRO_BUFFERS) { [ord::get_db] findMaster $name }]
for {set round 0} {$round < 2} {incr round} {
    dict for {inst tries} $macro_nets {
        set pin [$inst findITerm clk]
        set buffer [net_driver [$pin getNet]]
        set input [$buffer findITerm A]
        set best ""
        foreach net $tries {
            $input disconnect
            $input connect $net
            foreach size $sizes {
                $buffer swapMaster $size
                set gap [expr {abs([clock_arrival [iterm_name $pin] core_clk func_ss] - $mean)}]
                if {$best eq "" || $gap < [lindex $best 2]} {
                    set best [list $net $size $gap]
                }
            }
        }
        $input disconnect
        $input connect [lindex $best 0]
        $buffer swapMaster [lindex $best 1]
    }
}

estimate_parasitics -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Arrival of each SRAM clock, and of the registers at the ports, against the
# mean arrival at the registers of their clock
set out [open $stage_dir/clock_arrivals.txt w]
puts $out "# item scene arrival_ps off_mean_ps"
foreach scene {func_ss func_ff} {
    set mean [mean_clock_arrival core_clk $scene]
    foreach inst [design_macros] {
        set arrival [clock_arrival [iterm_name [$inst findITerm clk]] core_clk $scene]
        puts $out [format "%s %s %.1f %+.1f" [$inst getName] $scene $arrival [expr {$arrival - $mean}]]
    }
}
foreach clock {core_clk dp_clk} {
    foreach scene {func_ss func_ff} {
        set mean [mean_clock_arrival $clock $scene]
        set worst 0.0
        set worst_pin ""
        set count 0
        foreach bterm [$block getBTerms] {
            set flop [port_register $bterm]
            if {$flop eq ""} continue
            set pin [iterm_name [$flop findITerm CLK]]
            if {[catch {clock_arrival $pin $clock $scene} arrival]} continue
            set off [expr {$arrival - $mean}]
            if {abs($off) > abs($worst)} {
                set worst $off
                set worst_pin $pin
            }
            incr count
        }
        puts $out [format "ports_%s %s mean_ps %.1f registers %d worst_off_ps %+.1f %s" $clock $scene $mean $count $worst $worst_pin]
    }
}
close $out

report_scene_timing $stage_dir/timing.txt
report_clock_skew -digits 1 > $stage_dir/skew.txt
report_design_area > $stage_dir/area.txt

save_stage
