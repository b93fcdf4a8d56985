# Kit-update ECO on the routed release database: the banned cells are
# replaced, timing and limits are repaired at the raised wire capacitance, and
# only the nets that the changes touch are routed again. Cells that the ECO
# does not change keep their places.

source [file join [file dirname [info script]] scenes.tcl]
source [file join [file dirname [info script]] eco_util.tcl]

set banned {}
set in [open $::env(ECO_BANNED_CELLS)]
while {[gets $in line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words]} {
        lappend banned [lindex $words 0]
    }
}
close $in
if {![llength $banned]} {
    error "the banned list $::env(ECO_BANNED_CELLS) is empty"
}
set_dont_use $banned

set report [open $stage_dir/eco.txt w]
remove_fillers
set start_insts {}
foreach inst [$block getInsts] {
    lappend start_insts [$inst getName]
}
puts $report "start_instances [llength $start_insts]"

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing

# Banned instances. A four- or five-input AND or OR becomes a three-input one
# of the same name, flavour and drive, fed by a two- or three-input gate of
# its kind that takes the inputs with the most setup slack.
set db [ord::get_db]
proc eco_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "the kit has no cell $name"
    }
    return $master
}
proc input_slack {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slack [get_property $pin slack_max]
    return [expr {$slack eq "" || $slack eq "INF" ? 1e9 : $slack}]
}
proc connect_term {inst term net} {
    set iterm [$inst findITerm $term]
    $iterm connect $net
}

# Slacks are read for every banned instance before the first edit, so that
# the timer is not updated between edits
set candidates {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[lsearch -exact $banned $name] < 0} continue
    if {![regexp {^(AND|OR)([45])x([0-9p]+)_ASAP7_75t_(R|L|SL)$} $name -> kind inputs drive flavour]} {
        error "no replacement is known for $name ([$inst getName])"
    }
    set terms {}
    foreach term {A B C D E} {
        set iterm [$inst findITerm $term]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend terms [list [input_slack $iterm] [$iterm getNet]]
        }
    }
    if {[llength $terms] != $inputs} {
        error "[$inst getName] has [llength $terms] connected inputs, not $inputs"
    }
    set nets [lmap term [lsort -real -decreasing -index 0 $terms] { lindex $term 1 }]
    lappend candidates [list $inst $kind $inputs $drive $flavour $nets]
}

global_route -start_incremental
set replaced 0
set touched_nets {}
set new_insts {}
foreach candidate $candidates {
    lassign $candidate inst kind inputs drive flavour nets
    set main [eco_master ${kind}3x[expr {$drive eq "1" ? 1 : 2}]_ASAP7_75t_$flavour]
    set feeder [eco_master [expr {$inputs == 4 ? "${kind}2x2" : "${kind}3x1"}]_ASAP7_75t_$flavour]
    set output [[$inst findITerm Y] getNet]
    set feeder_nets [lrange $nets 0 [expr {$inputs - 3}]]
    set direct_nets [lrange $nets [expr {$inputs - 2}] end]

    set inst_name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $main $inst_name]
    set feeder_inst [odb::dbInst_create $block $feeder eco_feed_$replaced]
    foreach new [list $inst $feeder_inst] {
        $new setOrient $orient
        $new setLocation {*}$location
        $new setPlacementStatus PLACED
    }
    lappend new_insts [$feeder_inst getName]
    set link [odb::dbNet_create $block eco_feed_net_$replaced]

    foreach term {A B C} net [linsert $direct_nets 0 $link] {
        connect_term $inst $term $net
    }
    foreach term [lrange {A B C} 0 [llength $feeder_nets]-1] net $feeder_nets {
        connect_term $feeder_inst $term $net
    }
    connect_term $feeder_inst Y $link
    connect_term $inst Y $output
    foreach net [concat $nets [list $output $link]] {
        dict set touched_nets [$net getName] 1
    }
    incr replaced
}
puts $report "replaced $replaced"
puts $report "feeders_added $replaced"
global_connect

# Runs body with the named cells locked in place, and frees them after
proc with_cells_locked {names body} {
    set locked {}
    foreach name $names {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $name
        }
    }
    uplevel 1 $body
    foreach name $locked {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Only the new cells move: every other cell is locked while the placement is
# made legal. The nets on changed cells lose their wires and are routed again,
# which closes the session of incremental global routing.
proc place_and_route_new_cells {new_cells nets} {
    set new {}
    foreach name $new_cells {
        dict set new $name 1
    }
    set others [lmap inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $new $name]} continue
        set name
    }]
    with_cells_locked $others {
        detailed_placement
    }
    global_reroute $nets
    detailed_reroute
}

# A replaced cell is narrower than the banned one and keeps its place
place_and_route_new_cells $new_insts [dict keys $touched_nets]
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
report_scene_timing $stage_dir/timing_replaced.txt

# Setup, hold, slew and load at the raised capacitance, in the router's own
# rounds of repair on extracted wires. The cells of the release database stay
# locked, so that a resized cell makes no room by pushing its neighbours.
with_cells_locked $start_insts {
    set_thread_count $::env(ROUTE_THREADS)
    layout_repair_routed $::env(ECO_REPAIR_ROUNDS) $::env(ROUTE_SETUP_MARGIN) $::env(ROUTE_HOLD_MARGIN) \
        $::env(EXTRACTION_RULES) $::env(ECO_LIMIT_MARGIN) $::env(ROUTE_ITERATIONS)
    set_thread_count $::env(THREADS)
}

# A cell pin that the repair leaves within ECO_LIMIT_MARGIN percent of the
# slew limit gets the next faster flavour of its net's driver, which has the same
# footprint and pins, so no cell moves and no wire changes. Where the driver
# is SLVT already, a buffer goes before the pin at the middle of the net's
# wires, and only that net is routed again. The margin covers sign-off's own
# extraction, which read 6 ps more slew than ours on such a net in a trial.
proc slew_close_pins {limit} {
    with_scan_enable_free {
        foreach mode {func shift} {
            set_mode $mode
            set_max_transition $limit [current_design]
        }
        set_mode func
        tee -quiet -variable text {report_check_types -max_slew -violators -digits 1}
    }
    set pins {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} continue
        set inst [get_cells -quiet -of_objects [get_pins $pin]]
        if {$inst ne "" && ![[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}
set slew_target [expr {$::env(ECO_SLEW_LIMIT) * (100 - $::env(ECO_LIMIT_MARGIN)) / 100.0}]
set swapped 0
set buffered 0
for {set round 0} {$round < 3} {incr round} {
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES) -for_timing
    set pins [slew_close_pins $slew_target]
    if {![llength $pins]} break

    set buffer_pins {}
    set faster_drivers {}
    foreach pin $pins {
        set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
        set driver [net_driver $net]
        set master [[$driver getMaster] getName]
        set faster [string map {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} $master]
        puts $report [format "slew_round %d %s %.1f ps, driver %s %s" $round $pin \
            [get_property [get_pins $pin] slew_max] [$driver getName] $master]
        if {$faster ne $master && [lsearch -exact $banned $faster] < 0} {
            dict set faster_drivers [$driver getName] $faster
        } else {
            lappend buffer_pins [list $pin [$net getName]]
        }
    }
    dict for {name faster} $faster_drivers {
        replace_cell $name $faster
        incr swapped
    }
    if {![llength $buffer_pins] || $round == 2} continue

    global_route -start_incremental
    set new_buffers {}
    set touched {}
    foreach entry $buffer_pins {
        lassign $entry pin net_name
        set box [[[$block findNet $net_name] getWire] getBBox]
        set at [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        set buffer [insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) -load_pins [list $pin] -location $at \
            -buffer_name eco_slew_buf -net_name eco_slew_net]
        set buffer [$block findInst [get_full_name $buffer]]
        lappend new_buffers [$buffer getName]
        dict set touched $net_name 1
        dict set touched [[[$buffer findITerm Y] getNet] getName] 1
        incr buffered
    }
    place_and_route_new_cells $new_buffers [dict keys $touched]
}
puts $report "flavour_swaps_for_slew $swapped"
puts $report "buffers_for_slew $buffered"

finish_eco $report
